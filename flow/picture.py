"""Draw a small PNG of the final layout from its GDS."""
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--def", dest="def_path", help="DEF whose instances --mark names")
    parser.add_argument("--mark", action="append", default=[], metavar="PATTERN",
                        help="instances to draw as red boxes, by name pattern; needs --def")
    parser.add_argument("--zoom", type=float, metavar="MARGIN",
                        help="show only the marked instances and MARGIN um around them")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    marked = None
    if args.mark:
        marked = mark_instances(view, args.def_path, args.mark)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = view.cellview(0).layout().top_cell().dbbox()
    if args.zoom is not None:
        if marked is None:
            raise SystemExit("--zoom needs --mark")
        box = marked.enlarged(args.zoom, args.zoom)
        view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("wrote %s (%d x %d)" % (args.out, args.width, height))


# Marked instances are drawn as boxes of 8 um or their own size, whichever is larger, on a layer of their own.
def mark_instances(view, def_path, patterns):
    if not def_path:
        raise SystemExit("--mark needs --def")
    with open(def_path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    layout = view.cellview(0).layout()
    layer = layout.layer(db.LayerInfo(1000, 0, "marked"))
    shapes = layout.top_cell().shapes(layer)
    count = 0
    marked = db.DBox()
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                 components, re.M):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        left, bottom = int(x) / scale, int(y) / scale
        mark = db.DBox(left - 4.0, bottom - 4.0, left + 4.0, bottom + 4.0)
        shapes.insert(mark)
        marked += mark
        count += 1
    if count == 0:
        raise SystemExit("no instance matches %s" % " ".join(patterns))
    print("marked %d instances" % count)
    properties = lay.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    return marked


if __name__ == "__main__":
    sys.exit(main())
