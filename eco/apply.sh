#!/bin/bash
# Copies the sources into DEST and applies each patch in turn. A rejected hunk stops the copy.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: eco/apply.sh DEST PATCH..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
dest=$1
shift

patches=()
for patch in "$@"; do
  if [ ! -s "$patch" ]; then
    echo "apply: missing patch $patch" >&2
    exit 1
  fi
  patches+=("$(realpath "$patch")")
done

# SOURCES
mkdir -p "$dest"
for item in rtl model tb tests doc design.json signoff constraints; do
  if [ -d "$root/$item" ]; then
    rsync -a --delete --exclude __pycache__ "$root/$item/" "$dest/$item/"
  else
    rsync -a "$root/$item" "$dest/$item"
  fi
done

# PATCHES
for patch in "${patches[@]}"; do
  if ! patch -d "$dest" -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -i "$patch"; then
    echo "apply: $patch does not apply to $dest" >&2
    exit 1
  fi
  echo "apply: $(basename "$patch") applied"
done
