Lane count from the first synthesis
===================================

The specification leaves ``LANES`` at 1, 2 or 4 until the first synthesis gives the area, and
asks for the value that comes nearest 50,000 synthesized cells while the deadline still holds. We
synthesized the whole top at each value with the project's synthesis script (SS, LVT with SLVT
allowed, registers kept, scan-twin flops only), from the RTL of commit 64516ad. Counts include
buffers and inverters and leave out the eight SRAMs.

========================  =======  =======  =======
unit                      L = 1    L = 2    L = 4
========================  =======  =======  =======
lanes (all)               12,786   23,713   40,588
coefficient unit          3,095    3,185    3,187
accumulators              1,614    1,915    2,351
CORDIC and post-scale     7,782    7,817    7,772
estimate sets and port    5,645    5,656    5,632
table, map and registers  16,980   16,873   16,780
sequencer                 2,423    2,470    2,429
ingress                   900      905      901
SRAM wrappers (capture)   2,536    2,536    2,316
AXI4-Lite slave           416      427      420
top and synchronizers     2,257    2,279    3,242
total cells               56,434   67,776   85,618
flops                     15,729   16,379   17,685
SLVT share                13.6%    16.8%    23.2%
========================  =======  =======  =======

A lane costs about 11,000 cells: 20 multipliers of 12 to 16 bits and their adder trees, with the
pipeline around them. The canceller windows stay at 1,344 flops whatever the lane count, which is
why the flop count grows slowly.

The deadline at each value, measured on the RTL by the sequencer's own simulation at that time,
was 12,352 cycles at one lane, 6,208 at two and 3,154 at four, against 13,440. The loop turnaround
was 23, 15 and 17 cycles against 32.

Decision
--------

``LANES = 1`` comes nearest 50,000 cells (56,434, 13% over) and meets the deadline with 1,088
cycles to spare. Two lanes would be 36% over. The specification's planned size is corrected to
about 56,000 synthesized cells, and the expected results of the test cases are generated for one
lane.

The cost of one lane is a smaller deadline margin (8% against 54% at two lanes). The loop bound
is not affected, since the turnaround is set by the pipeline after the accumulators.
