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
# The copy is patched in a staging folder, and only files whose content differs are written into DEST, so that the
# flow's make rules, which go by dates, see an unchanged copy as unchanged.
staging="$dest.staging"
rm -rf "$staging"
mkdir -p "$staging" "$dest"
for item in rtl model tb tests doc design.json signoff constraints; do
  if [ -d "$root/$item" ]; then
    rsync -a --exclude __pycache__ "$root/$item/" "$staging/$item/"
  else
    rsync -a "$root/$item" "$staging/$item"
  fi
done

# PATCHES
for patch in "${patches[@]}"; do
  if ! patch -d "$staging" -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -i "$patch"; then
    echo "apply: $patch does not apply to $dest" >&2
    exit 1
  fi
  echo "apply: $(basename "$patch") applied"
done

# UPDATE
for item in rtl model tb tests doc design.json signoff constraints; do
  if [ -d "$staging/$item" ]; then
    rsync -rlc --delete --exclude __pycache__ "$staging/$item/" "$dest/$item/"
  elif [ -e "$staging/$item" ]; then
    rsync -lc "$staging/$item" "$dest/$item"
  fi
done
rm -rf "$staging"
