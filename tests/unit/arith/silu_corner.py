#!/usr/bin/env python3
"""Write silu vectors whose interpolation step sits exactly below a whole unit."""

import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import numerics  # noqa: E402


def corner_inputs():
    # Negative inputs where slope * offset ends in 0xFFFF, so the complement
    # rounding depends on both carry-save rows being negated exactly.
    table = numerics.SILU_TABLE
    for index in range(128):
        slope = table[index + 1] - table[index]
        if slope % 2 == 0:
            continue
        offset = (0xFFFF * pow(slope, -1, 1 << 16)) % (1 << 16)
        magnitude = (index << 16) | offset
        yield struct.unpack(">I", struct.pack(">f", -magnitude / 2.0 ** 20))[0]


if __name__ == "__main__":
    out = Path(sys.argv[1])
    count = 0
    with out.open("w") as file:
        for value in corner_inputs():
            file.write(f"{value:08x}{numerics.silu(value):08x}\n")
            count += 1
    print(f"silu_corner: {count} vectors in {out}")
