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
# On those islands case 1 still missed by 359 ps on its read select, whose
# hold-term inverters ran out near the table, and by 211 ps on the counter's
# carry through NOR2xp33 and NAND2xp5. So the table's islands also take two
# more INVx1, a NOR2 and a BUFx2, and a bank's NAND2 and NOR2 are of drive x1,
# with two of each more for a carry look-ahead by nibble. An island's cells of
# one kind share the master of the last mix that names the kind.
set spare_table_cells u_table.*
set spare_counter_cells u_table.*_count_q*
set spare_table_mix {
  aoi AOI22xp5_ASAP7_75t_L 1
  oai OAI22xp5_ASAP7_75t_L 1
  xor XOR2xp5_ASAP7_75t_L 1
  inv INVx1_ASAP7_75t_L 2
  nor NOR2xp33_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
}
set spare_banks 2
set spare_bank_mix {
  sdfh SDFHx1_ASAP7_75t_L 8
  xor XOR2xp5_ASAP7_75t_L 8
  nand NAND2x1_ASAP7_75t_L 10
  nor NOR2x1_ASAP7_75t_L 10
  inv INVx1_ASAP7_75t_L 4
}
