"""Pad list of a routed database as reStructuredText, run by openroad -python."""

import argparse
import os
import re
import textwrap

import odb

COMMAND = "openroad -python -no_init -exit scripts/write_pinout.py DATABASE doc/pinout.rst"
SIDES = ("north", "east", "south", "west")
SIDE_ORDER = {
    "north": "west to east",
    "east": "north to south",
    "south": "east to west",
    "west": "south to north",
}


def microns(value, dbu):
    return value / dbu


def centre(box, dbu):
    return (microns(box.xMin() + box.xMax(), 2 * dbu), microns(box.yMin() + box.yMax(), 2 * dbu))


def nearest_side(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pad_row(inst, block, dbu, width, height):
    master = inst.getMaster()
    bond = block.findInst("IO_BOND_" + inst.getName())
    if bond is None:
        raise SystemExit(f"pad {inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
    x, y = centre(bond.getBBox(), dbu)
    row = {"cell": master.getName(), "x": x, "y": y,
           "side": nearest_side(x, y, width, height), "drive": ""}

    if master.getType() == "PAD_POWER":
        nets = {term.getNet().getName() for term in inst.getITerms()
                if term.getNet() is not None and term.getMTerm().getName().lower() in ("vdd", "vss", "iovdd", "iovss")}
        role = re.fullmatch(r"sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)", master.getName())
        if role is None or role.group(1).upper() not in nets:
            raise SystemExit(f"supply pad {inst.getName()} ({master.getName()}) is not on a supply net of its kind")
        row["name"] = role.group(1).upper()
        row["direction"] = "ground" if row["name"].endswith("SS") else "power"
        return row

    pad_term = inst.findITerm("pad")
    net = pad_term.getNet() if pad_term is not None else None
    ports = list(net.getBTerms()) if net is not None else []
    if len(ports) != 1:
        raise SystemExit(f"pad {inst.getName()} reaches {len(ports)} ports")
    port = ports[0]
    row["name"] = port.getName()
    row["direction"] = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[port.getIoType()]
    drive = re.search(r"(\d+)mA$", master.getName())
    if row["direction"] != "in":
        if drive is None:
            raise SystemExit(f"output pad {inst.getName()} ({master.getName()}) has no drive strength in its name")
        row["drive"] = f"{drive.group(1)} mA"
    return row


def ring_order(rows):
    keys = {
        "north": lambda row: row["x"],
        "east": lambda row: -row["y"],
        "south": lambda row: -row["x"],
        "west": lambda row: row["y"],
    }
    ordered = []
    for side in SIDES:
        ordered += sorted((row for row in rows if row["side"] == side), key=keys[side])
    for number, row in enumerate(ordered, 1):
        row["number"] = number
    return ordered


def smallest_pitch(rows):
    coordinate = "x" if rows[0]["side"] in ("north", "south") else "y"
    values = sorted(row[coordinate] for row in rows)
    gaps = [later - earlier for earlier, later in zip(values, values[1:])]
    return min(gaps) if gaps else None


def list_table(header, widths, lines):
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {cell}" if cell != "" else "     -" for cell in line[1:]]
    return text


def literal(name):
    return f"``{name}``"


def paragraph(words):
    return textwrap.fill(words, width=116, break_on_hyphens=False)


def document(rows, die_width, die_height, bond_pad, corners):
    signal_count = sum(1 for row in rows if row["direction"] in ("in", "out", "inout"))
    supply_count = len(rows) - signal_count
    text = [
        "================",
        "Gansu-ROC pinout",
        "================",
        "",
        paragraph(f"Gansu-ROC has {len(rows)} pads, {signal_count} for signals and {supply_count} for supplies, in one "
                  f"ring of IHP SG13G2 pad cells, with {corners} corner cells (``sg13g2_Corner``) and filler cells "
                  "in the gaps. Core VDD and VSS feed the core logic and SRAMs, and IOVDD and IOVSS feed "
                  f"the pad drivers. Every pad has a {bond_pad} at its outer edge."),
        "",
        paragraph("Pads are numbered clockwise in top view, starting at the west end of the north row: the north row "
                  "west to east, the east row north to south, the south row east to west and the west row south to "
                  "north. Coordinates are the centres of the bond pads in um from the lower left corner of the die, "
                  f"whose outline is {die_width:,.0f} x {die_height:,.0f} um. Drive is the output pad's rated "
                  "current, and input and supply pads have none."),
        "",
        paragraph("This document is generated and is not edited by hand. ``make pinout`` writes it from the flow's "
                  "routed database (``$(FLOW_OUT)/final.odb``) with the command"),
        "",
        ".. code-block:: text",
        "",
        "   " + COMMAND,
        "",
        "Pad rows",
        "========",
        "",
    ]
    summary = []
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        signals = sum(1 for row in side_rows if row["direction"] in ("in", "out", "inout"))
        pitch = smallest_pitch(side_rows) if side_rows else None
        summary.append([side, f"{side_rows[0]['number']} to {side_rows[-1]['number']}" if side_rows else "",
                        str(signals), str(len(side_rows) - signals), f"{pitch:.0f}" if pitch else ""])
    text += list_table(["Row", "Pads", "Signal pads", "Supply pads", "Smallest bond-pad pitch (um)"],
                       [12, 16, 16, 16, 40], summary)
    text.append("")

    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        title = f"{side.capitalize()} row, {SIDE_ORDER[side]}"
        text += [title, "=" * len(title), ""]
        lines = []
        for row in side_rows:
            name = literal(row["name"]) if row["direction"] in ("in", "out", "inout") else row["name"]
            lines.append([str(row["number"]), name, literal(row["cell"]), row["direction"], row["drive"],
                          f"{row['x']:.1f}", f"{row['y']:.1f}"])
        text += list_table(["Pad", "Signal", "Cell", "Direction", "Drive", "X (um)", "Y (um)"],
                           [6, 18, 26, 12, 10, 14, 14], lines)
        text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database (.odb)")
    parser.add_argument("output", help="reStructuredText to write")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        raise SystemExit(f"no database {arguments.database}")

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        raise SystemExit(f"{arguments.database} holds no design")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = microns(die.xMax() - die.xMin(), dbu), microns(die.yMax() - die.yMin(), dbu)

    pads = [inst for inst in block.getInsts() if inst.getMaster().isPad()
            and inst.getMaster().getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")]
    if not pads:
        raise SystemExit(f"{arguments.database} has no pad cells")
    rows = ring_order([pad_row(inst, block, dbu, width, height) for inst in pads])

    # every signal port reaches the ring
    padded = {row["name"] for row in rows}
    missing = sorted(port.getName() for port in block.getBTerms()
                     if port.getSigType() not in ("POWER", "GROUND") and port.getName() not in padded)
    if missing:
        raise SystemExit(f"ports without a pad: {', '.join(missing)}")

    bond_masters = {inst.getMaster() for inst in block.getInsts() if inst.getName().startswith("IO_BOND_")}
    if len(bond_masters) != 1:
        raise SystemExit(f"expected one bond pad master, found {len(bond_masters)}")
    bond = bond_masters.pop()
    layers = [box.getTechLayer() for term in bond.getMTerms() for pin in term.getMPins()
              for box in pin.getGeometry() if box.getTechLayer() is not None]
    if not layers:
        raise SystemExit(f"bond pad {bond.getName()} has no pin shapes")
    top = max(layers, key=lambda layer: layer.getRoutingLevel())
    bond_pad = (f"{microns(bond.getWidth(), dbu):.0f} x {microns(bond.getHeight(), dbu):.0f} um bond pad "
                f"(``{bond.getName()}``, top layer {top.getName()})")
    corners = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner")

    with open(arguments.output, "w") as stream:
        stream.write(document(rows, width, height, bond_pad, corners))
    print(f"pinout: {len(rows)} pads written to {arguments.output}")


main()
