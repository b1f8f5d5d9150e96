# Sizing case 1 on release 1.0: one gate a line, "NAME KIND OUTPUT INPUT..." with the inputs in the kind's pin order (A B, A1 A2 B1 B2, or D for sdfh, whose QN is the output; register= names the register it stands for, island= the islands to take it from), or "cut CELL PIN NET", which moves an existing pin onto NET
# ECO 1 made by rectification: low_hit, the saturation flag and count, the read of word 13 and
# the ID 0x43464F02. Nets named sizing_* are new; every other net is release 1.0's.

# Address decode low_hit: word 13 (0x034) joins the low registers. The decode term that
# excludes words 13 to 15 now excludes 14 and 15 only.
decode_a12 nor sizing_decode_a12 _02126_ _02127_
decode_a123n nand sizing_decode_a123n _07368_ sizing_decode_a12
decode_out nand sizing_decode_out sizing_decode_a123n u_table._03213_
cut u_table._15839_ A3 sizing_decode_out

# Saturation flag in the accumulators: set on an addition that clamps, cleared by reset,
# abort and the end of pass 3. The compare of clamp 1 comes last, so its gates, the set term
# and the flop sit together on the island nearest to it. The set term's NAND2 is an OAI22 with
# its pins paired, because that island has two NAND2 only. The clear term and the flag's output
# each cross about 100 um through a BUFx2.
flag_clamp0 nand sizing_flag_clamp0 u_datapath.u_accum._1194_ u_datapath.u_accum._1192_
flag_clamp1 nand sizing_flag_clamp1 u_datapath.u_accum._0969_ u_datapath.u_accum._0971_ island=1_0
flag_clamp2 nand sizing_flag_clamp2 u_datapath.u_accum._1156_ u_datapath.u_accum._1155_
flag_clamp3 nand sizing_flag_clamp3 u_datapath.u_accum._1138_ u_datapath.u_accum._1283_
flag_clamp01n nor sizing_flag_clamp01n sizing_flag_clamp0 sizing_flag_clamp1 island=1_0
flag_clamp23n nor sizing_flag_clamp23n sizing_flag_clamp2 sizing_flag_clamp3
flag_clamp nand sizing_flag_clamp sizing_flag_clamp01n sizing_flag_clamp23n island=1_0
flag_setn oai sizing_flag_setn u_datapath.u_accum._0477_ u_datapath.u_accum._0477_ sizing_flag_clamp sizing_flag_clamp island=1_0
flag_keep nor sizing_flag_keep _07761_ _07489_
flag_keep_buffer buf sizing_flag_keep_far sizing_flag_keep island=5_0
flag_keepn inv sizing_flag_keepn sizing_flag_keep_far
flag_next aoi sizing_flag_next sizing_flag_keepn sizing_flag_keepn sizing_flag_qn sizing_flag_setn island=1_0
flag sdfh sizing_flag_qn sizing_flag_next register=u_datapath.u_accum.sums_saturated$_DFFE_PP_ clock=clk_core island=1_0
flag_buffer buf sizing_flag_q_far sizing_flag_qn

# Saturated count: a 16-bit counter of pass-3 ends with the flag set, held at 65,535 and
# cleared by reset, one byte on each register bank. Its flops hold the count (QN is its
# complement, and an inverter gives it true). The carry in is the event gated by the all-ones
# term, and each nibble's carry is looked ahead from it and the all-ones terms below, so a
# carry ripples through at most three NAND2/NOR2 stages of drive x1. A bank has thirteen NOR2
# for the fourteen that the low byte takes, so bit 0's reset gate, whose carry comes first,
# goes to the nearest other island. The event gate stays beside the sequencer's seq_final.

# Carry in and look-ahead. The bank's inverters all give the true count, so the carry in's
# true form comes from a NAND2 with its inputs joined.
count_event nor sizing_count_event _06968_ sizing_flag_q_far island=6_0
count_carry0n oai sizing_count_carry0n sizing_count_event sizing_count_event sizing_count_octetn0 sizing_count_octetn1 island=7_0
count_carry0 nand sizing_count_carry0 sizing_count_carry0n sizing_count_carry0n island=7_0
count_carry8 nor sizing_count_carry8 sizing_count_carry0n sizing_count_octetn0 island=7_0
count_carry4n nand sizing_count_carry4n sizing_count_carry0 sizing_count_quad0 island=7_0
count_carry12n nand sizing_count_carry12n sizing_count_carry8 sizing_count_quad2 island=7_1

# Ripple inside each nibble
count_carry1n nand sizing_count_carry1n sizing_count_carry0 sizing_count0 island=7_0
count_carry2 nor sizing_count_carry2 sizing_count_carry1n sizing_count1_qn island=7_0
count_carry3n nand sizing_count_carry3n sizing_count_carry2 sizing_count2 island=7_0
count_carry5 nor sizing_count_carry5 sizing_count_carry4n sizing_count4_qn island=7_0
count_carry6n nand sizing_count_carry6n sizing_count_carry5 sizing_count5 island=7_0
count_carry7 nor sizing_count_carry7 sizing_count_carry6n sizing_count6_qn island=7_0
count_carry9n nand sizing_count_carry9n sizing_count_carry8 sizing_count8 island=7_1
count_carry10 nor sizing_count_carry10 sizing_count_carry9n sizing_count9_qn island=7_1
count_carry11n nand sizing_count_carry11n sizing_count_carry10 sizing_count10 island=7_1
count_carry13 nor sizing_count_carry13 sizing_count_carry12n sizing_count12_qn island=7_1
count_carry14n nand sizing_count_carry14n sizing_count_carry13 sizing_count13 island=7_1
count_carry15 nor sizing_count_carry15 sizing_count_carry14n sizing_count14_qn island=7_1

# Sum bits, the new count's complement
count_sum0 xor sizing_count_sum0n sizing_count0 sizing_count_carry0n island=7_0
count_sum1 xor sizing_count_sum1n sizing_count1 sizing_count_carry1n island=7_0
count_sum2 xor sizing_count_sum2n sizing_count2_qn sizing_count_carry2 island=7_0
count_sum3 xor sizing_count_sum3n sizing_count3 sizing_count_carry3n island=7_0
count_sum4 xor sizing_count_sum4n sizing_count4 sizing_count_carry4n island=7_0
count_sum5 xor sizing_count_sum5n sizing_count5_qn sizing_count_carry5 island=7_0
count_sum6 xor sizing_count_sum6n sizing_count6 sizing_count_carry6n island=7_0
count_sum7 xor sizing_count_sum7n sizing_count7_qn sizing_count_carry7 island=7_0
count_sum8 xor sizing_count_sum8n sizing_count8_qn sizing_count_carry8 island=7_1
count_sum9 xor sizing_count_sum9n sizing_count9 sizing_count_carry9n island=7_1
count_sum10 xor sizing_count_sum10n sizing_count10_qn sizing_count_carry10 island=7_1
count_sum11 xor sizing_count_sum11n sizing_count11 sizing_count_carry11n island=7_1
count_sum12 xor sizing_count_sum12n sizing_count12 sizing_count_carry12n island=7_1
count_sum13 xor sizing_count_sum13n sizing_count13_qn sizing_count_carry13 island=7_1
count_sum14 xor sizing_count_sum14n sizing_count14 sizing_count_carry14n island=7_1
count_sum15 xor sizing_count_sum15n sizing_count15_qn sizing_count_carry15 island=7_1

# Count flops
count0 sdfh sizing_count0_qn sizing_count_next0 register=u_table.saturated_count_q[0]$_DFFE_PP_ clock=clk_core island=7_0
count1 sdfh sizing_count1_qn sizing_count_next1 register=u_table.saturated_count_q[1]$_DFFE_PP_ clock=clk_core island=7_0
count2 sdfh sizing_count2_qn sizing_count_next2 register=u_table.saturated_count_q[2]$_DFFE_PP_ clock=clk_core island=7_0
count3 sdfh sizing_count3_qn sizing_count_next3 register=u_table.saturated_count_q[3]$_DFFE_PP_ clock=clk_core island=7_0
count4 sdfh sizing_count4_qn sizing_count_next4 register=u_table.saturated_count_q[4]$_DFFE_PP_ clock=clk_core island=7_0
count5 sdfh sizing_count5_qn sizing_count_next5 register=u_table.saturated_count_q[5]$_DFFE_PP_ clock=clk_core island=7_0
count6 sdfh sizing_count6_qn sizing_count_next6 register=u_table.saturated_count_q[6]$_DFFE_PP_ clock=clk_core island=7_0
count7 sdfh sizing_count7_qn sizing_count_next7 register=u_table.saturated_count_q[7]$_DFFE_PP_ clock=clk_core island=7_0
count8 sdfh sizing_count8_qn sizing_count_next8 register=u_table.saturated_count_q[8]$_DFFE_PP_ clock=clk_core island=7_1
count9 sdfh sizing_count9_qn sizing_count_next9 register=u_table.saturated_count_q[9]$_DFFE_PP_ clock=clk_core island=7_1
count10 sdfh sizing_count10_qn sizing_count_next10 register=u_table.saturated_count_q[10]$_DFFE_PP_ clock=clk_core island=7_1
count11 sdfh sizing_count11_qn sizing_count_next11 register=u_table.saturated_count_q[11]$_DFFE_PP_ clock=clk_core island=7_1
count12 sdfh sizing_count12_qn sizing_count_next12 register=u_table.saturated_count_q[12]$_DFFE_PP_ clock=clk_core island=7_1
count13 sdfh sizing_count13_qn sizing_count_next13 register=u_table.saturated_count_q[13]$_DFFE_PP_ clock=clk_core island=7_1
count14 sdfh sizing_count14_qn sizing_count_next14 register=u_table.saturated_count_q[14]$_DFFE_PP_ clock=clk_core island=7_1
count15 sdfh sizing_count15_qn sizing_count_next15 register=u_table.saturated_count_q[15]$_DFFE_PP_ clock=clk_core island=7_1

# True count
count_true0 inv sizing_count0 sizing_count0_qn island=7_0
count_true1 inv sizing_count1 sizing_count1_qn island=7_0
count_true2 inv sizing_count2 sizing_count2_qn island=7_0
count_true3 inv sizing_count3 sizing_count3_qn island=7_0
count_true4 inv sizing_count4 sizing_count4_qn island=7_0
count_true5 inv sizing_count5 sizing_count5_qn island=7_0
count_true6 inv sizing_count6 sizing_count6_qn island=7_0
count_true7 inv sizing_count7 sizing_count7_qn island=7_0
count_true8 inv sizing_count8 sizing_count8_qn island=7_1
count_true9 inv sizing_count9 sizing_count9_qn island=7_1
count_true10 inv sizing_count10 sizing_count10_qn island=7_1
count_true11 inv sizing_count11 sizing_count11_qn island=7_1
count_true12 inv sizing_count12 sizing_count12_qn island=7_1
count_true13 inv sizing_count13 sizing_count13_qn island=7_1
count_true14 inv sizing_count14 sizing_count14_qn island=7_1
count_true15 inv sizing_count15 sizing_count15_qn island=7_1

# Reset gates
count_next1 nor sizing_count_next1 u_table._05754_ sizing_count_sum1n island=7_0
count_next2 nor sizing_count_next2 u_table._05754_ sizing_count_sum2n island=7_0
count_next3 nor sizing_count_next3 u_table._05754_ sizing_count_sum3n island=7_0
count_next4 nor sizing_count_next4 u_table._05754_ sizing_count_sum4n island=7_0
count_next5 nor sizing_count_next5 u_table._05754_ sizing_count_sum5n island=7_0
count_next6 nor sizing_count_next6 u_table._05754_ sizing_count_sum6n island=7_0
count_next7 nor sizing_count_next7 u_table._05754_ sizing_count_sum7n island=7_0
count_next8 nor sizing_count_next8 u_table._05754_ sizing_count_sum8n island=7_1
count_next9 nor sizing_count_next9 u_table._05754_ sizing_count_sum9n island=7_1
count_next10 nor sizing_count_next10 u_table._05754_ sizing_count_sum10n island=7_1
count_next11 nor sizing_count_next11 u_table._05754_ sizing_count_sum11n island=7_1
count_next12 nor sizing_count_next12 u_table._05754_ sizing_count_sum12n island=7_1
count_next13 nor sizing_count_next13 u_table._05754_ sizing_count_sum13n island=7_1
count_next14 nor sizing_count_next14 u_table._05754_ sizing_count_sum14n island=7_1
count_next15 nor sizing_count_next15 u_table._05754_ sizing_count_sum15n island=7_1
count_next0 nor sizing_count_next0 u_table._05754_ sizing_count_sum0n

# All-ones terms: pairs, nibbles and bytes
count_pair0 nand sizing_count_pairn0 sizing_count0 sizing_count1 island=7_0
count_pair1 nand sizing_count_pairn1 sizing_count2 sizing_count3 island=7_0
count_pair2 nand sizing_count_pairn2 sizing_count4 sizing_count5 island=7_0
count_pair3 nand sizing_count_pairn3 sizing_count6 sizing_count7 island=7_0
count_pair4 nand sizing_count_pairn4 sizing_count8 sizing_count9 island=7_1
count_pair5 nand sizing_count_pairn5 sizing_count10 sizing_count11 island=7_1
count_pair6 nand sizing_count_pairn6 sizing_count12 sizing_count13 island=7_1
count_pair7 nand sizing_count_pairn7 sizing_count14 sizing_count15 island=7_1
count_quad0 nor sizing_count_quad0 sizing_count_pairn0 sizing_count_pairn1 island=7_0
count_quad1 nor sizing_count_quad1 sizing_count_pairn2 sizing_count_pairn3 island=7_0
count_quad2 nor sizing_count_quad2 sizing_count_pairn4 sizing_count_pairn5 island=7_1
count_quad3 nor sizing_count_quad3 sizing_count_pairn6 sizing_count_pairn7 island=7_1
count_octet0 nand sizing_count_octetn0 sizing_count_quad0 sizing_count_quad1 island=7_0
count_octet1 nand sizing_count_octetn1 sizing_count_quad2 sizing_count_quad3 island=7_1

# Read of word 13: the count is ORed into each bit of the response data, which is zero on a
# read of word 13 in release 1.0. The select is a read (execute_q and not access_write_q) of
# word 13 with low_hit set and no other decode set. Its complement is made in three gates from
# the address decodes and reaches fourteen bits over about 35 um, through two buffers.
read_lowsel nand sizing_read_lowseln u_table._05924_ u_table._06108_
read_word13 nor sizing_read_word13 u_table._06165_ sizing_read_lowseln
read_selectn nand sizing_read_selectn sizing_read_word13 u_table._03148_
read_select inv sizing_read_select sizing_read_selectn
read_selectn_buffer buf sizing_read_selectn_fanout sizing_read_selectn
read_selectn_buffer_high buf sizing_read_selectn_fanout_high sizing_read_selectn

# The count goes in at the hold term of each data gate, (QN | execute_q), which is off the read
# path: both of its pins move to an OAI22 of (QN | execute_q) and (!select | !count) and an
# inverter.
# bit 0: the ID's bit 0 is cleared. An ID read (u_table._08434_, its complement
# u_table._08435_) forces both read terms of the data gate, on the pins that held execute_q's
# complement.
read_hold0n oai sizing_hold0n _00045_ u_table._03148_ sizing_read_selectn_fanout sizing_count0_qn
read_hold0 inv sizing_hold0 sizing_hold0n
cut u_table._21960_ C1 sizing_hold0
cut u_table._21960_ C2 sizing_hold0
read_idclear0 nand sizing_read_id_clear0 u_table._03148_ u_table._08435_
cut u_table._21960_ A1 sizing_read_id_clear0
cut u_table._21960_ B1 sizing_read_id_clear0
# bit 1: the ID's bit 1 is set, so an ID read clears the hold term as the count does
read_keep1 aoi sizing_read_keep1 sizing_read_select sizing_count1 u_table._08434_ u_table._03148_
read_hold1n oai sizing_hold1n _00046_ u_table._03148_ sizing_read_keep1 sizing_read_keep1
read_hold1 inv sizing_hold1 sizing_hold1n
cut u_table._21961_ C1 sizing_hold1
cut u_table._21961_ C2 sizing_hold1
# bit 2
read_hold2n oai sizing_hold2n _00047_ u_table._03148_ sizing_read_selectn_fanout sizing_count2_qn
read_hold2 inv sizing_hold2 sizing_hold2n
cut u_table._21938_ A1 sizing_hold2
cut u_table._21938_ A2 sizing_hold2
# bit 3
read_hold3n oai sizing_hold3n _00048_ net80 sizing_read_selectn_fanout sizing_count3_qn
read_hold3 inv sizing_hold3 sizing_hold3n
cut u_table._21928_ A2 sizing_hold3
cut u_table._21928_ A1 sizing_hold3
# bit 4
read_hold4n oai sizing_hold4n _00049_ u_table._03148_ sizing_read_selectn_fanout sizing_count4_qn
read_hold4 inv sizing_hold4 sizing_hold4n
cut u_table._21931_ A1 sizing_hold4
cut u_table._21931_ A2 sizing_hold4
# bit 5
read_hold5n oai sizing_hold5n _00050_ u_table._03148_ sizing_read_selectn_fanout sizing_count5_qn
read_hold5 inv sizing_hold5 sizing_hold5n
cut u_table._21950_ C1 sizing_hold5
cut u_table._21950_ C2 sizing_hold5
# bit 6
read_hold6n oai sizing_hold6n _00051_ u_table._03148_ sizing_read_selectn_fanout sizing_count6_qn
read_hold6 inv sizing_hold6 sizing_hold6n
cut u_table._21933_ B1 sizing_hold6
cut u_table._21933_ B2 sizing_hold6
# bit 7
read_hold7n oai sizing_hold7n _00052_ u_table._03148_ sizing_read_selectn_fanout sizing_count7_qn
read_hold7 inv sizing_hold7 sizing_hold7n
cut u_table._21885_ C1 sizing_hold7
cut u_table._21885_ C2 sizing_hold7
# bit 8
read_hold8n oai sizing_hold8n _00053_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count8_qn
read_hold8 inv sizing_hold8 sizing_hold8n
cut u_table._21936_ A2 sizing_hold8
cut u_table._21936_ A1 sizing_hold8
# bit 9
read_hold9n oai sizing_hold9n _00054_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count9_qn
read_hold9 inv sizing_hold9 sizing_hold9n
cut u_table._21881_ A1 sizing_hold9
cut u_table._21881_ A2 sizing_hold9
# bit 10
read_hold10n oai sizing_hold10n _00055_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count10_qn
read_hold10 inv sizing_hold10 sizing_hold10n
cut u_table._21833_ C1 sizing_hold10
cut u_table._21833_ C2 sizing_hold10
# bit 11
read_hold11n oai sizing_hold11n _00056_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count11_qn
read_hold11 inv sizing_hold11 sizing_hold11n
cut u_table._21901_ B1 sizing_hold11
cut u_table._21901_ B2 sizing_hold11
# bit 12
read_hold12n oai sizing_hold12n _00057_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count12_qn
read_hold12 inv sizing_hold12 sizing_hold12n
cut u_table._21887_ C1 sizing_hold12
cut u_table._21887_ C2 sizing_hold12
# bit 13
read_hold13n oai sizing_hold13n _00058_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count13_qn
read_hold13 inv sizing_hold13 sizing_hold13n
cut u_table._21879_ C1 sizing_hold13
cut u_table._21879_ C2 sizing_hold13
# bit 14: its data gate (an AO221) takes the hold term Q & !execute_q on pin C, so the count
# is ORed into that term
read_hold14n aoi sizing_hold14n u_table._06136_ u_table._06136_ sizing_read_select sizing_count14
read_hold14 inv sizing_hold14 sizing_hold14n
cut u_table._21934_ C sizing_hold14
# bit 15
read_hold15n oai sizing_hold15n _00060_ u_table._03148_ sizing_read_selectn_fanout_high sizing_count15_qn
read_hold15 inv sizing_hold15 sizing_hold15n
cut u_table._21888_ C1 sizing_hold15
cut u_table._21888_ C2 sizing_hold15
