#!/usr/bin/env python3
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# one old bank macro left in an otherwise current netlist
netlist = """module fec_slice (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [63:0] rdata;
  fakeram_256x64 u_bank0 (.clk(clk), .addr_in(addr), .rd_out(rdata));
endmodule
"""
with open(os.path.join(folder, "fec_slice.v"), "w") as handle:
    handle.write(netlist)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fec_slice")
macro = layout.create_cell("fakeram_256x64")
boundary = layout.layer(235, 0)
macro.shapes(boundary).insert(db.Box(0, 0, 20000, 40000))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(5000, 5000))))
layout.write(os.path.join(folder, "fec_slice.gds"))
