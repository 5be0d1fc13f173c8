# makes a PNG picture of a level's database for the documents
# usage: $PYTHON_EXE scripts/layout_picture.py DATABASE PICTURE TECH_LEF LEF...
# The database is written out as DEF beside itself and read by KLayout with
# the platform's layer map and colours.
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

WIDTH = 800
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

database, picture, *lefs = sys.argv[1:]
def_file = os.path.splitext(database)[0] + ".def"

# def from the database
with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=os.path.dirname(def_file)) as script:
    script.write(f"read_db {database}\nwrite_def {def_file}\n")
    script.flush()
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], check=True,
                   stdout=subprocess.DEVNULL)

# reader settings
technology = db.Technology()
technology.load(os.path.join(PLATFORM, "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.dbu = 0.001

# The library's cells name their GDS as FOREIGN, and without it they would
# be empty, so every macro is drawn from its LEF.
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, technology.name)
view.load_layer_props(os.path.join(PLATFORM, "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

# Supply straps above M3 would hide the cells, so only M1 to M3 and the
# outlines are drawn.
shown = {19, 20, 30, 235}
for properties in view.each_layer():
    properties.visible = properties.source_layer in shown

layout = view.cellview(0).layout()
die = layout.top_cell().dbbox_per_layer(layout.find_layer(235, 0))
view.zoom_box(die.enlarged(die.width() / 100, die.width() / 100))
height = round(WIDTH * die.height() / die.width())
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
view.save_image(picture, WIDTH, height)
