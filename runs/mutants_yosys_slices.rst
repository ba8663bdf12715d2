Mutants: the RTL as Yosys writes it
===================================

The mutant check simulates the RTL after Yosys has read and flattened it.
With no mutant on, every bench run failed there while the same runs passed
on the RTL::

   error run: with no mutant on, run test=workload of wcb_tb does not pass on
   the RTL as Yosys reads it
   ERROR: cycle 900: page lp=cf88dd0 sector 2 beat 0: out_desc 000c5aa69cf88dd0,
   expected 000c5aa6acf88dd0

We read single modules through Yosys and swapped them into the bench one at a
time. The page assembler and the allocator passed; the directory and the
partition failed. A lock-step copy of the directory next to the RTL one showed
the new entry's slot pointer written as 0 instead of the reserved slot. Yosys
writes the variable slice ``new_entry[5 * sector_q +: 5] = reserved_slot`` as a
shifted mask ``5'h1f << n`` assigned to a 46-bit net, which Verilator sized to
five bits. The same Yosys output in Icarus matched the RTL over 20,000 random
cycles, so the netlist's logic is right and the fault lies between Yosys's
Verilog writer and Verilator.

We rewrote the three places where a variable index selects the target of an
assignment (the new directory entry, the ECC injection mask and the sector
descriptor registers) with constant indices. The logic is the same and the
bench still passes.
