# Spare-cell settings of release 1.3, apart from the flow's settings so that
# the releases before it keep their inputs

# Islands stand near the points of a grid of about spare_pitch over the
# standard-cell area, and each SRAM channel gets islands of its own about
# spare_pitch apart from its south end. The reach is the distance from a
# standard cell to the nearest spare of each kind, which the grid keeps near
# spare_pitch / sqrt(2). Every input of an island is tied low by its tie cell.
set spare_pitch 25.0
set spare_reach 18.0

# An island keeps to one or two rows only within spare_compact of its point
set spare_compact 2.0
set spare_mix {
  sdfh SDFHx1_ASAP7_75t_L 2
  nand NAND2xp5_ASAP7_75t_L 2
  nor NOR2xp33_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  aoi AOI22xp5_ASAP7_75t_L 1
  oai OAI22xp5_ASAP7_75t_L 1
  xor XOR2xp5_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Islands near the table
# Sizing case 2 needs three OAI22 near the table's read path within the
# reach, and case 1 sixteen XOR2 within two pitches of the table's counters,
# so every grid island over the table (the box of the cells named
# spare_table_cells) takes one more AOI22, OAI22 and XOR2. Case 1's counter
# missed setup by 3 ns with its carry spread over islands 25 um apart, so the
# spare_banks grid islands nearest the status counters each hold an 8-bit
# register bank as well, which keeps a 16-bit counter's carry in one place.
set spare_table_cells u_table.*
set spare_counter_cells u_table.*_count_q*
set spare_table_mix {
  aoi AOI22xp5_ASAP7_75t_L 1
  oai OAI22xp5_ASAP7_75t_L 1
  xor XOR2xp5_ASAP7_75t_L 1
}
set spare_banks 2
set spare_bank_mix {
  sdfh SDFHx1_ASAP7_75t_L 8
  xor XOR2xp5_ASAP7_75t_L 8
  nand NAND2xp5_ASAP7_75t_L 8
  nor NOR2xp33_ASAP7_75t_L 8
  inv INVx1_ASAP7_75t_L 4
}
