#!/usr/bin/env python3
"""Damaged copies of the hand-off views, on which the view check must fail. Each case is a folder that
links the good views and holds one damaged view, and the line printed for it names the check item that
must fail:

    python3 tests/cases/views/generate.py --views build/flow/handoff --out build/handoff_cases
    python3 scripts/check_views.py --views build/handoff_cases/CASE --only ITEM --out build/handoff_cases/CASE.check
"""

import argparse
import os
import re
import shutil

DESIGN = "gansu_roc"


def gds_real(value):
    """An 8-byte GDSII real: sign, excess-64 exponent of 16, 56-bit mantissa."""
    if value == 0:
        return bytes(8)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([exponent]) + int(value * 2 ** 56).to_bytes(7, "big")


def gds_record(kind, data=b""):
    return (len(data) + 4).to_bytes(2, "big") + kind.to_bytes(2, "big") + data


def outline_only(_):
    """A GDS whose top cell holds the die outline alone, without seal ring or fill."""
    def text(value):
        data = value.encode()
        return data + b"\0" * (len(data) % 2)

    def shorts(*values):
        return b"".join(value.to_bytes(2, "big", signed=True) for value in values)

    width, height = 3528000, 2940000
    points = [(0, 0), (width, 0), (width, height), (0, height), (0, 0)]
    dates = shorts(2026, 1, 1, 0, 0, 0) * 2
    return b"".join([
        gds_record(0x0002, shorts(600)), gds_record(0x0102, dates), gds_record(0x0206, text("views")),
        gds_record(0x0305, gds_real(0.001) + gds_real(1e-9)), gds_record(0x0502, dates),
        gds_record(0x0606, text(DESIGN)), gds_record(0x0800), gds_record(0x0D02, shorts(189)),
        gds_record(0x0E02, shorts(0)),
        gds_record(0x1003, b"".join(x.to_bytes(4, "big") + y.to_bytes(4, "big") for x, y in points)),
        gds_record(0x1100), gds_record(0x0700), gds_record(0x0400)])


def truncate(text):
    return text[:len(text) // 2]


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def without_pin(text):
    start = text.index("  PIN tx_valid\n")
    end = text.index("  END tx_valid\n", start) + len("  END tx_valid\n")
    return text[:start] + text[end:]


def without_arc(text):
    pin = text.index('pin("spi_miso")')
    timing = text.index("timing()", pin)
    return text[:timing] + text[block_end(text, timing):]


def renamed_cell(text):
    return text.replace(f'cell ("{DESIGN}")', 'cell ("gansu_core")', 1)


def without_net(text):
    """The first net with a load loses its parasitics."""
    for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
        if re.search(r"^\*I \S+ I ", match.group(0), re.M):
            return text[:match.start()] + text[match.end():]
    raise ValueError("no net with a load")


def slow_unit(text):
    return re.sub(r"^\*C_UNIT \S+ PF", "*C_UNIT 1.12 PF", text, count=1, flags=re.M)


def misspelt_port(text):
    return text.replace("[get_ports {rx_valid}]", "[get_ports {rx_vaild}]", 1)


def ideal_clocks(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("set_propagated_clock"))


def stuck_miso(text):
    """The SPI output pad is driven low, so every register read returns zero."""
    return re.sub(r"(u_pad_spi_miso \(\.c2p\()[^)]*\)", r"\g<1>1'b0)", text, count=1)


# case: (view, item that must fail, damage)
CASES = {
    "gds_truncated": (f"{DESIGN}.gds", "gds", truncate),
    "gds_without_fill": (f"{DESIGN}.gds", "gds", outline_only),
    "lef_pin_missing": (f"{DESIGN}.lef", "lef", without_pin),
    "lib_truncated": (f"{DESIGN}_slow_1p08V_125C.lib", "lib_slow_1p08V_125C", truncate),
    "lib_arc_missing": (f"{DESIGN}_typ_1p20V_25C.lib", "lib_typ_1p20V_25C", without_arc),
    "lib_cell_renamed": (f"{DESIGN}_fast_1p32V_m40C.lib", "lib_fast_1p32V_m40C", renamed_cell),
    "spef_net_missing": (f"{DESIGN}_slow_1p08V_125C.spef", "spef_slow_1p08V_125C", without_net),
    "spef_wrong_corner": (f"{DESIGN}_fast_1p32V_m40C.spef", "spef_fast_1p32V_m40C", slow_unit),
    "sdc_port_misspelt": (f"{DESIGN}_func.sdc", "sdc_func", misspelt_port),
    "sdc_ideal_clocks": (f"{DESIGN}_shift.sdc", "sdc_shift", ideal_clocks),
    "netlist_truncated": (f"{DESIGN}.v", "netlist", truncate),
    "netlist_miso_stuck": (f"{DESIGN}.v", "netlist", stuck_miso),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder of good views")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for case in arguments.cases:
        view, item, damage = CASES[case]
        folder = os.path.join(arguments.out, case)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for name in os.listdir(arguments.views):
            if name != view:
                os.link(os.path.join(arguments.views, name), os.path.join(folder, name))
        if damage in (truncate, outline_only):
            data = open(os.path.join(arguments.views, view), "rb").read()
            open(os.path.join(folder, view), "wb").write(damage(data))
        else:
            text = open(os.path.join(arguments.views, view)).read()
            damaged = damage(text)
            if damaged == text:
                raise SystemExit(f"{case}: the damage left {view} unchanged")
            open(os.path.join(folder, view), "w").write(damaged)
        print(case, item)


if __name__ == "__main__":
    main()
