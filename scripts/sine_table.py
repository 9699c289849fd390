#!/usr/bin/env python3
# ==============================================================================
# sine_table.py: writes the quarter-wave table of rtl/sine_table.sv
# ==============================================================================
# Usage: python3 scripts/sine_table.py > rtl/sine_table.sv

import math

ENTRIES = 256
AMPLITUDE = 32767


def entry(index):
    return round(AMPLITUDE * math.sin(2 * math.pi * (2 * index + 1) / 2048))


def main():
    rule = "// " + "=" * 76
    print(rule)
    print("// sine_table.sv: quarter-wave sine table, written by scripts/sine_table.py")
    print(rule)
    print()
    print("module sine_table (")
    print("  input  logic [7:0]  index,")
    print("  output logic [14:0] value")
    print(");")
    print()
    print("  always_comb begin")
    print("    case (index)")
    for index in range(ENTRIES):
        print(f"      8'd{index:<3d} : value = 15'd{entry(index)};")
    print("    endcase")
    print("  end")
    print()
    print("endmodule")


if __name__ == "__main__":
    main()
