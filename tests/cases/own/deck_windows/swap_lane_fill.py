#!/usr/bin/env python3
"""Writes a copy of the top's GDS whose lane cell carries another lane fill.

Usage: swap_lane_fill.py TOP.gds LANE.gds OUT.gds

The fill shapes (datatype 22) of cell ppp_lane in TOP.gds are replaced by
those of cell ppp_lane in LANE.gds, for instance a lane filled by an earlier
fill.py that filled up to 1 um from the lane's outline. The windows check
(scripts/own/deck_windows.py) is then run on OUT.gds.
"""
import sys

import klayout.db as db

FILLER = 22


def main():
    top_file, lane_file, output = sys.argv[1:4]
    top = db.Layout()
    top.read(top_file)
    lane = db.Layout()
    lane.read(lane_file)
    if top.dbu != lane.dbu:
        sys.exit(f"database units differ: {top.dbu} and {lane.dbu}")
    target = top.cell("ppp_lane")
    source = lane.cell("ppp_lane")
    if target is None or source is None:
        sys.exit("both files need a cell ppp_lane")
    moved = 0
    for index in lane.layer_indexes():
        info = lane.get_info(index)
        if info.datatype != FILLER:
            continue
        target_index = top.layer(info)
        target.shapes(target_index).clear()
        target.shapes(target_index).insert(source.shapes(index))
        moved += source.shapes(index).size()
    if moved == 0:
        sys.exit(f"{lane_file} has no fill in ppp_lane")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    top.write(output, options)
    print(f"{moved} fill shapes of {lane_file} in ppp_lane of {output}")


if __name__ == "__main__":
    main()
