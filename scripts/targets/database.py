import os
import pathlib
import subprocess
import sys

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


class DatabaseError(Exception):
    pass


def odb_module(script):
    """odb inside OpenROAD's Python; from a plain python3 the script runs again there."""
    try:
        import odb
        return odb
    except ImportError:
        pass
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(script)] + sys.argv[1:]
    try:
        sys.exit(subprocess.run(command).returncode)
    except OSError as error:
        raise DatabaseError(f"cannot start openroad: {error}")


def load(odb, path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise DatabaseError(f"missing database {path}")
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    elif path.suffix == ".def":
        for lef in LEFS:
            if not (LEF_DIR / lef).is_file():
                raise DatabaseError(f"missing LEF {LEF_DIR / lef}")
            odb.read_lef(database, str(LEF_DIR / lef))
        odb.read_def(database.getTech(), str(path))
    else:
        raise DatabaseError(f"{path} is neither .odb nor .def")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise DatabaseError(f"cannot read {path}")
    return chip.getBlock()


def wire_shapes(odb, wire):
    """(layer, name, xMin, yMin, xMax, yMax) of each segment and via of a wire's paths: a segment's layer is its own
    and its name the layer's, a via's layer is its bottom layer and its name the via's."""
    shapes = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer, name = via.getBottomLayer().getName(), via.getName()
            else:
                layer = name = shape.getTechLayer().getName()
            shapes.append((layer, name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def wire_patches(odb, wire):
    """Count of the patch rectangles of a wire, which its paths leave out."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        count += opcode == odb.dbWireDecoder.RECT


def physical_kind(master):
    """'taps' or 'fill and decap' for a cell with no logic, else None."""
    if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        return "taps"
    if master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_NAMES):
        return "fill and decap"
    return None


def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale
