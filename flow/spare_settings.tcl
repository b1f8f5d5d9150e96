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
