"""GDS merge of a routed level."""

import argparse
import os
import re
import sys

import klayout.db as db

LEVELS = {
    "ifr_bank": {"macros": ["fakeram_256x128", "fakeram_256x64"], "partitions": []},
    "ifr_dir": {"macros": ["fakeram_256x128"], "partitions": []},
    "canterbury_ifr": {"macros": [], "partitions": ["ifr_bank", "ifr_dir"]},
}

# The SRAMs are abstract views with no layout of their own
EMPTY_CELLS = re.compile(r"fakeram_.*")


def lef_size(path, name):
    """The SIZE of one macro in a LEF file, in microns."""
    macro = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro == name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[1]), float(words[3].rstrip(";"))
    sys.exit(f"gds: no SIZE of {name} in {path}")


def def_places(path, masters):
    """Lower-left corners of the components of the given masters, by master, in microns."""
    places = {master: set() for master in masters}
    units = None
    component = re.compile(r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match and match.group(2) in places:
                places[match.group(2)].add((round(int(match.group(3)) / units, 3), round(int(match.group(4)) / units, 3)))
            if line.startswith("END COMPONENTS"):
                break
    return places


def place_outlines(top, def_file, sizes):
    """Put each instance of a sized cell where its DEF component's outline lies.

    KLayout's DEF reader placed the partitions' mirrored and turned copies at
    their DEF location without the outline's offset: the first routed top had
    banks 1, 2 and 3 drawn over the die's middle (u_bank2 from y = 10.75 um),
    which sign-off's lvs found. The SRAMs inside the partitions were placed
    right. An instance whose outline already lies on a DEF component stays.
    """
    places = def_places(def_file, list(sizes))
    moved = 0
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        trans = inst.dcplx_trans
        outline = db.DBox(0, 0, width, height).transformed(trans)
        if (round(outline.left, 3), round(outline.bottom, 3)) in places[name]:
            continue
        if (round(trans.disp.x, 3), round(trans.disp.y, 3)) not in places[name]:
            sys.exit(f"gds: a {name} at {trans} lies on no component of the DEF")
        turned = db.DBox(0, 0, width, height).transformed(db.DCplxTrans(1, trans.angle, trans.is_mirror(), 0, 0))
        inst.dcplx_trans = db.DCplxTrans(1, trans.angle, trans.is_mirror(),
                                         trans.disp.x - turned.left, trans.disp.y - turned.bottom)
        moved += 1
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = os.environ["LEVEL"]
    build = os.environ["BUILD_ROOT"]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = LEVELS[level]

    # Read the DEF with the technology's layer map and every LEF by its full
    # path, since the technology file counts its LEF paths from the DEF's folder
    # and a DEF read from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["macros"]]
    lefs += [os.path.join(build, p, "abstract", f"{p}.lef") for p in settings["partitions"]]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"gds: missing {lef}")
    options.lefdef_config.lef_files = lefs
    # Take no geometry from the LEF views. The standard cells get their own
    # layouts below, and the SRAMs stay empty black boxes, as the platform's
    # flow leaves them: their abstracts end a supply rail 24 nm from a signal
    # pin and draw pins 24 nm wide on M4, which the deck reads as spacing
    # and width faults at every such pin (M4.S.2, M4.W.5).
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Place the partitions and SRAMs by their outlines
    sizes = {macro: lef_size(os.path.join(platform, "lef", f"{macro}.lef"), macro) for macro in settings["macros"]}
    sizes.update({p: lef_size(os.path.join(build, p, "abstract", f"{p}.lef"), p) for p in settings["partitions"]})
    moved = place_outlines(top, args.def_file, sizes)
    print(f"gds: {moved} partition or SRAM copies moved onto their DEF outlines")

    # Put the cells' own layouts in place of their LEF outlines, keeping them
    # as instances. A partition's GDS brings its cells along.
    libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
    libraries += [os.path.join(build, p, "final.gds") for p in settings["partitions"]]
    for library in libraries:
        if not os.path.isfile(library):
            sys.exit(f"gds: missing {library}")
    used = {layout.cell(index).name for index in top.called_cells()}
    for library in libraries:
        source = db.Layout()
        source.read(library)
        names = [cell.name for cell in source.each_cell() if cell.name in used]
        for name in names:
            target = layout.cell(name)
            if target.is_ghost_cell() or target.child_instances() == 0:
                target.clear()
        merge = db.LoadLayoutOptions()
        merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(library, merge)
        print(f"gds: merged {len(names)} cells from {os.path.basename(library)}")

    # Every used cell must now have a layout, except the abstract SRAMs
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_CELLS.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

    # Drop the top cells that the libraries brought but the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
