"""Stream a routed DEF to GDS, with the cells' and macros' own layouts in place of their LEF views."""
import argparse
import os
import re
import sys

import klayout.db as db


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def expand(value):
    value = value.replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    value = value.replace("$::env(PDK_ROOT)", os.environ.get("PDK_ROOT", "/opt/pdk"))
    if "$" in value:
        raise SystemExit("cannot expand %s" % value)
    return value


def view(platform_dir, sram_dir, master, kind):
    # the platform's view where it has one, else the kit's, as the layout stages pick them
    for folder in (platform_dir, sram_dir):
        path = os.path.join(folder, kind, master + "." + kind)
        if os.path.exists(path):
            return path
    raise SystemExit("no %s view of %s" % (kind, master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    platform_dir = expand(settings["platform_dir"])
    sram_dir = expand(settings["sram_dir"])
    macros = settings["macro_masters"].split()

    lef_files = [os.path.join(platform_dir, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lef_files += [view(platform_dir, sram_dir, master, "lef") for master in macros]
    gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
    gds_files += [view(platform_dir, sram_dir, master, "gds") for master in macros]

    # READ
    # LEF paths are given whole, since the reader would otherwise look for them beside the DEF.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = os.path.join(platform_dir, "sg13g2.map")
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CHECKS
    # Every cell that the DEF places must come from a GDS file; a cell built from its LEF view would be empty.
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        raise SystemExit("expected one top cell, found %s" % ", ".join(cell.name for cell in tops))
    top = tops[0]
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA_"))
    if missing:
        raise SystemExit("cells without a GDS layout: %s" % ", ".join(missing))

    layout.write(args.out)
    print("wrote %s: top %s, %d cell masters, %d instances" % (args.out, top.name, len(placed), top.child_instances()))


if __name__ == "__main__":
    sys.exit(main())
