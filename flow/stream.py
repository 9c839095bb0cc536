"""Stream the final DEF of hsc to GDS with the platform's layer map."""

import os
import re
import sys

import klayout.db as db

DESIGN = "hsc"

# Macros whose views have no layout; they stay empty cells in the GDS
EMPTY_ALLOWED = re.compile(r"fake.*")


def config_list(text, name):
    found = re.search(r"^set %s \{([^}]*)\}" % name, text, re.MULTILINE)
    if not found:
        sys.exit("stream: no '%s' in flow/config.tcl" % name)
    return found.group(1).split()


def main():
    def_path, gds_path = sys.argv[1:3]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    with open(os.path.join(root, "flow", "config.tcl")) as handle:
        config = handle.read()
    flavors = config_list(config, "flavors")
    macros = config_list(config, "macros")

    # Give the reader every LEF by its full path, since the .lyt's paths
    # count from the DEF's folder and a missed LEF drops the vias silently
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in flavors]
    lefs += [os.path.join(platform, "lef", "%s.lef" % macro) for macro in macros]
    cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in flavors]
    for path in lefs + cell_gds:
        if not os.path.exists(path):
            sys.exit("stream: missing %s" % path)

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs

    # Read the DEF, then replace the cells' LEF views by their layouts
    print("Reading %s" % def_path)
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit("stream: no cell %s in %s" % (DESIGN, def_path))
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print("Reading %s" % path)
        layout.read(path)

    # Keep the top cell's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(DESIGN).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print("Cell %s has no layout and stays empty" % cell.name)
            else:
                print("Error: cell %s has no layout" % cell.name)
                errors += 1
        elif cell.name != DESIGN and cell.parent_cells() == 0:
            print("Error: orphan cell %s" % cell.name)
            errors += 1
    if errors:
        sys.exit("stream: %d errors" % errors)

    result.write(gds_path)
    print("Wrote %s" % gds_path)


if __name__ == "__main__":
    main()
