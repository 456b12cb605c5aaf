#!/usr/bin/env python3
# =============================================================================
# gen_exp2_table.py      Writes the exp2 interpolation table package
# =============================================================================

import argparse
import decimal
import pathlib
import sys

ENTRIES = 64
FRACTION_BITS = 23
TIE_MARGIN = decimal.Decimal("1e-3")

BANNER = """\
// =============================================================================
// attn_exp2_table_pkg.sv      Exp2 table from scripts/gen_exp2_table.py, do not edit
// =============================================================================
"""


def exact_entries():
    decimal.getcontext().prec = 60
    ln2 = decimal.Decimal(2).ln()
    scale = decimal.Decimal(2) ** FRACTION_BITS
    values = []
    for index in range(ENTRIES):
        values.append((decimal.Decimal(index) / ENTRIES * ln2).exp() * scale)
    return values


def rounded_entries(values):
    base = []
    for index, value in enumerate(values):
        whole = int(value.to_integral_value(rounding=decimal.ROUND_FLOOR))
        fraction = value - whole

        # A value near a tie could round either way under a small error.
        if abs(fraction - decimal.Decimal("0.5")) < TIE_MARGIN:
            sys.exit(f"entry {index} lies within {TIE_MARGIN} of a tie: {value}")
        base.append(whole + 1 if fraction > decimal.Decimal("0.5") else whole)
    base.append(1 << (FRACTION_BITS + 1))
    return base


def package_text(base):
    slope = [base[index + 1] - base[index] for index in range(ENTRIES)]
    assert all(0 < value < (1 << 18) for value in slope)
    assert all((1 << 23) <= value < (1 << 24) for value in base[:ENTRIES])

    lines = [BANNER, "package attn_exp2_table_pkg;", ""]
    lines.append("  // Base, round(2^(i/64) * 2^23)")
    lines.append(f"  localparam logic [23:0] EXP2_T0 [0:{ENTRIES - 1}] = '{{")
    for index in range(ENTRIES):
        comma = "," if index < ENTRIES - 1 else " "
        lines.append(f"    24'h{base[index]:06X}{comma}  // {index:2d}")
    lines.append("  };")
    lines.append("")
    lines.append("  // Slope to the next entry, the last to 2^24")
    lines.append(f"  localparam logic [17:0] EXP2_T1 [0:{ENTRIES - 1}] = '{{")
    for index in range(ENTRIES):
        comma = "," if index < ENTRIES - 1 else " "
        lines.append(f"    18'h{slope[index]:05X}{comma}  // {index:2d}")
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write rtl/attn_exp2_table_pkg.sv")
    parser.add_argument("--output", default="rtl/attn_exp2_table_pkg.sv")
    arguments = parser.parse_args()

    text = package_text(rounded_entries(exact_entries()))
    pathlib.Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
