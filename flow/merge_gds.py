#!/usr/bin/env python3
# GDS merge of tbm

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="tbm")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform).resolve()

    # Read the routed DEF with the platform's layer map
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [str(next(platform.glob("lef/asap7_tech_*.lef")))]
    lef_files += [str(platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
    lef_files += [str(platform / "lef" / f"{master}.lef") for master in ("fakeram_256x128", "fakeram7_64x256")]
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".PIN"
    config.lef_pins_datatype = 251
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: FAIL no cell {args.top} in {args.def_file}")
        return 1
    print(f"merge_gds: read {args.def_file}, {layout.cells()} cells")

    # Replace each standard cell's abstract with its layout
    # The SRAMs have no layout in the kit and keep their pins, as black boxes.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for flavour in ("L", "SL"):
        layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds"), cell_options)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Leave the SRAMs empty, as black boxes
    # The kit has no layout for them, and the pin shapes of their abstract break the deck's M4
    # spacing against their own supply pins.
    srams = ("fakeram_256x128", "fakeram7_64x256")
    for name in srams:
        if layout.cell(name) is not None:
            layout.cell(name).clear_shapes()
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).bbox().empty() and layout.cell(index).name not in srams})
    if empty:
        print(f"merge_gds: FAIL cells without layout: {' '.join(empty[:10])}")
        return 1

    # Draw the block's pins on the metal datatype as well as the pin datatype
    pin_datatype = 251
    copied = 0
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype != pin_datatype:
            continue
        source = layout.find_layer(info.layer, pin_datatype)
        target = layout.layer(info.layer, 0)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    print(f"merge_gds: {copied} pin shapes drawn on datatype 0")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
