import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from check_floorplan import FILL, read_config, read_def, read_lef, placed_box  # noqa: E402

ROW_HEIGHT = 3.78


def masters(settings):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in settings["macro_masters"].split():
        own = os.path.join(platform, master + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(sram, master + ".lef"))
    return read_lef(lefs)


def cells(design, views):
    """Placed standard cells as (name, master, box), fill and decap left out; raises on an unknown or unplaced one."""
    found = []
    for name, (master_name, location) in design["components"].items():
        master = views.get(master_name)
        if master is None:
            raise SystemExit(f"{name}: master {master_name} is in no LEF")
        if master["block"] or FILL.match(master_name):
            continue
        if location is None:
            raise SystemExit(f"{name} is not placed")
        found.append((name, master_name, placed_box(master, location)))
    return found


__all__ = ["ROW_HEIGHT", "masters", "cells", "read_config", "read_def"]
