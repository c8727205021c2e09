sim/ecp5/EHXPLLL.sv
sim/ecp5/ECLKSYNCB.sv
sim/ecp5/CLKDIVF.sv
sim/ecp5/DELAYF.sv
sim/ecp5/IDDRX2F.sv
sim/ecp5/BB.sv
sim/ecp5/DELAYG.sv
