#!/usr/bin/env python3
"""Cell name of the hand-off views."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Lines that name the cell in each text view: a label, the text before the
# name, the text that must follow it, and how many such lines the view holds
NAME_LINES = {
    ".lef": [("MACRO", "MACRO ", r"[ \t]*$", 1, 1), ("FOREIGN", r"[ \t]*FOREIGN ", r"\s", 0, 1),
             ("END", "END ", r"[ \t]*$", 1, 1)],
    ".v": [("module", "module ", r"[\s(;]", 1, 1)],
    ".spef": [("*DESIGN", r'\*DESIGN "', '"', 1, 1)],
}


class RenameError(Exception):
    pass


def name_line(head, name, tail):
    return re.compile(rf"^({head}){re.escape(name)}(?={tail})", re.M)


def whole_word(name):
    return re.compile(rf"(?<!\w){re.escape(name)}(?!\w)")


def replace_atomically(path, write):
    temporary = path.with_name(f".{path.name}.rename")
    try:
        write(temporary)
        os.replace(temporary, path)
    finally:
        temporary.unlink(missing_ok=True)


# Text views, renamed in place
def rename_text(path, old, new):
    lines = NAME_LINES.get(path.suffix)
    if lines is None:
        raise RenameError(f"{path}: no rule for a {path.suffix or 'suffixless'} view")
    text = path.read_text()

    # Count the lines that name the cell before touching anything
    counts = []
    for label, head, tail, least, most in lines:
        found = len(name_line(head, old, tail).findall(text))
        if not least <= found <= most:
            raise RenameError(f"{path}: {found} {label} lines naming {old}, "
                              f"wanted {least if least == most else f'{least} to {most}'}")
        counts.append(found)
    lines_named = f"{sum(counts)} line{'' if sum(counts) == 1 else 's'}"
    if old == new:
        return f"{path}: names {old} on {lines_named}, kept unchanged"
    if whole_word(new).search(text):
        raise RenameError(f"{path}: already holds the name {new}")

    # Rename the lines and check that the old name is gone
    for _, head, tail, _, _ in lines:
        text = name_line(head, old, tail).sub(lambda match: match.group(1) + new, text)
    renamed = [len(name_line(head, new, tail).findall(text)) for _, head, tail, _, _ in lines]
    left = len(whole_word(old).findall(text))
    if renamed != counts or left:
        raise RenameError(f"{path}: {sum(renamed)} of {sum(counts)} lines renamed, {old} still named {left} times")
    replace_atomically(path, lambda temporary: temporary.write_text(text))
    return f"{path}: {old} renamed to {new} on {lines_named}"


# GDS, through KLayout
def klayout_db():
    try:
        import klayout.db
    except ImportError as error:
        raise RenameError(f"the GDS needs KLayout's Python module: {error}") from error
    return klayout.db


def read_gds(path, shapes=True):
    kdb = klayout_db()
    layout, options = kdb.Layout(), kdb.LoadLayoutOptions()
    if not shapes:
        options.layer_map = kdb.LayerMap()
        options.create_other_layers = False
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise RenameError(f"{path}: unreadable: {error}") from error
    return layout


def census(layout):
    cells = {cell.name for cell in layout.each_cell()}
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    instances = sum(cell.child_instances() for cell in layout.each_cell())
    return cells, shapes, instances


def rename_gds(source, target, old, new):
    # Hold the source to one top cell of the old name
    layout = read_gds(source, shapes=old != new)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source}: top cells {' '.join(tops) or 'none'}, wanted {old} alone")
    if old == new:
        shutil.copyfile(source, target)
        return f"{target}: top cell {old}, copied unchanged from {source}"
    cells, shapes, instances = census(layout)
    if new in cells:
        raise RenameError(f"{source}: already holds a cell {new}")

    # Rename the top cell and write without time stamps, so that the same
    # layout always gives the same file
    layout.rename_cell(layout.cell(old).cell_index(), new)
    options = klayout_db().SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False

    def write_and_check(temporary):
        layout.write(str(temporary), options)
        written = read_gds(temporary)
        written_tops = [cell.name for cell in written.top_cells()]
        written_cells, written_shapes, written_instances = census(written)
        if written_tops != [new] or old in written_cells:
            raise RenameError(f"{target}: top cells {' '.join(written_tops)} after renaming, wanted {new} alone"
                              + (f", {old} still present" if old in written_cells else ""))
        if (written_cells, written_shapes, written_instances) != ((cells - {old}) | {new}, shapes, instances) \
                or abs(written.dbu - layout.dbu) > 1e-12:
            raise RenameError(f"{target}: {len(written_cells)} cells, {written_shapes} shapes and "
                              f"{written_instances} instances written of {len(cells)}, {shapes} and {instances}")

    replace_atomically(target, write_and_check)
    return f"{target}: top cell {old} renamed to {new}, {len(cells)} cells and {shapes} shapes as in {source}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="cell name in the layout database")
    parser.add_argument("--new", required=True, help="cell name of the hand-off")
    parser.add_argument("--gds", nargs=2, metavar=("SOURCE", "TARGET"), help="layout to copy under the new name")
    parser.add_argument("views", nargs="*", type=Path, help="LEF, netlist or SPEF, renamed in place")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z_]\w*", args.new):
        parser.error(f"{args.new} is not a plain cell name")

    print(f"rename_cell: {args.old} to {args.new}")
    try:
        if args.gds:
            print(f"rename_cell: {rename_gds(Path(args.gds[0]), Path(args.gds[1]), args.old, args.new)}")
        for view in args.views:
            print(f"rename_cell: {rename_text(view, args.old, args.new)}")
    except (OSError, RenameError) as error:
        print(f"rename_cell: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
