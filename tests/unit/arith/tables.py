#!/usr/bin/env python3
"""Print the exp and silu interpolation tables as SystemVerilog localparams."""

import math


def exp_table():
    return [math.floor(2.0 ** (i / 64) * 2.0 ** 23 + 0.5) for i in range(65)]


def silu_table():
    return [math.floor(2.0 ** 24 / (1.0 + math.exp(-i / 16)) + 0.5) for i in range(129)]


def emit(name, width, values, per_line=6):
    digits = (width + 3) // 4
    lines = [f"  localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{"]
    for start in range(0, len(values), per_line):
        chunk = values[start:start + per_line]
        text = ", ".join(f"{width}'h{value:0{digits}X}" for value in chunk)
        last = start + per_line >= len(values)
        lines.append(f"    {text}{'' if last else ','}")
    lines.append("  };")
    return "\n".join(lines)


def table_text(prefix, table, slope_width):
    bases = table[:-1]
    slopes = [table[i + 1] - table[i] for i in range(len(table) - 1)]
    assert max(slopes) < 2 ** slope_width and min(slopes) >= 0
    return emit(f"{prefix}_BASE", 24, bases) + "\n\n" + emit(f"{prefix}_SLOPE", slope_width, slopes)


if __name__ == "__main__":
    print("// exp: T[i] and T[i+1] - T[i]")
    print(table_text("EXP", exp_table(), 18))
    print()
    print("// silu: G[i] and G[i+1] - G[i], and 2^24 - G[i] for negative inputs")
    silu = silu_table()
    print(table_text("SILU", silu, 18))
    print()
    print(emit("SILU_COMPLEMENT", 24, [2 ** 24 - value for value in silu[:-1]]))
