# Sizing case 1 on release 1.0: one gate a line, "NAME KIND OUTPUT INPUT..." with the inputs in the kind's pin order (A B, A1 A2 B1 B2, or D for sdfh, whose QN is the output; register= names the register it stands for), or "cut CELL PIN NET", which moves an existing pin onto NET
# ECO 1 made by rectification: low_hit, the saturation flag and count, the read of word 13 and
# the ID 0x43464F02. Nets named sizing_* are new; every other net is release 1.0's.

# Address decode low_hit: word 13 (0x034) joins the low registers. The decode term that
# excludes words 13 to 15 now excludes 14 and 15 only.
decode_a12 nor sizing_decode_a12 _02126_ _02127_
decode_a123n nand sizing_decode_a123n _07368_ sizing_decode_a12
decode_out nand sizing_decode_out sizing_decode_a123n u_table._03213_
cut u_table._15839_ A3 sizing_decode_out

# Saturation flag in the accumulators: set on an addition that clamps, cleared by reset,
# abort and the end of pass 3
flag_clamp0 nand sizing_flag_clamp0 u_datapath.u_accum._1194_ u_datapath.u_accum._1192_
flag_clamp1 nand sizing_flag_clamp1 u_datapath.u_accum._0969_ u_datapath.u_accum._0971_
flag_clamp2 nand sizing_flag_clamp2 u_datapath.u_accum._1156_ u_datapath.u_accum._1155_
flag_clamp3 nand sizing_flag_clamp3 u_datapath.u_accum._1138_ u_datapath.u_accum._1283_
flag_clamp01n nor sizing_flag_clamp01n sizing_flag_clamp0 sizing_flag_clamp1
flag_clamp23n nor sizing_flag_clamp23n sizing_flag_clamp2 sizing_flag_clamp3
flag_clamp nand sizing_flag_clamp sizing_flag_clamp01n sizing_flag_clamp23n
flag_setn nand sizing_flag_setn u_datapath.u_accum._0477_ sizing_flag_clamp
flag_keep nor sizing_flag_keep _07761_ _07489_
flag_keepn inv sizing_flag_keepn sizing_flag_keep
flag_next aoi sizing_flag_next sizing_flag_keepn sizing_flag_keepn sizing_flag_qn sizing_flag_setn
flag sdfh sizing_flag_qn sizing_flag_next register=u_datapath.u_accum.sums_saturated$_DFFE_PP_ clock=clk_core

# Saturated count: a 16-bit counter of pass-3 ends with the flag set, held at 65,535 and
# cleared by reset. Its flops hold the count (QN is its complement).
count_pair0 nor sizing_count_pair0 sizing_count0_qn sizing_count1_qn
count_pair1 nor sizing_count_pair1 sizing_count2_qn sizing_count3_qn
count_pair2 nor sizing_count_pair2 sizing_count4_qn sizing_count5_qn
count_pair3 nor sizing_count_pair3 sizing_count6_qn sizing_count7_qn
count_pair4 nor sizing_count_pair4 sizing_count8_qn sizing_count9_qn
count_pair5 nor sizing_count_pair5 sizing_count10_qn sizing_count11_qn
count_pair6 nor sizing_count_pair6 sizing_count12_qn sizing_count13_qn
count_pair7 nor sizing_count_pair7 sizing_count14_qn sizing_count15_qn
count_quadn0 nand sizing_count_quadn0 sizing_count_pair0 sizing_count_pair1
count_quadn1 nand sizing_count_quadn1 sizing_count_pair2 sizing_count_pair3
count_quadn2 nand sizing_count_quadn2 sizing_count_pair4 sizing_count_pair5
count_quadn3 nand sizing_count_quadn3 sizing_count_pair6 sizing_count_pair7
count_octet0 nor sizing_count_octet0 sizing_count_quadn0 sizing_count_quadn1
count_octet1 nor sizing_count_octet1 sizing_count_quadn2 sizing_count_quadn3
count_fulln nand sizing_count_fulln sizing_count_octet0 sizing_count_octet1
count_event nor sizing_count_event _06968_ sizing_flag_qn
count_carry0n nand sizing_count_carry0n sizing_count_event sizing_count_fulln
count_true0 inv sizing_count0 sizing_count0_qn
count_true1 inv sizing_count1 sizing_count1_qn
count_true2 inv sizing_count2 sizing_count2_qn
count_true3 inv sizing_count3 sizing_count3_qn
count_true4 inv sizing_count4 sizing_count4_qn
count_true5 inv sizing_count5 sizing_count5_qn
count_true6 inv sizing_count6 sizing_count6_qn
count_true7 inv sizing_count7 sizing_count7_qn
count_true8 inv sizing_count8 sizing_count8_qn
count_true9 inv sizing_count9 sizing_count9_qn
count_true10 inv sizing_count10 sizing_count10_qn
count_true11 inv sizing_count11 sizing_count11_qn
count_true12 inv sizing_count12 sizing_count12_qn
count_true13 inv sizing_count13 sizing_count13_qn
count_true14 inv sizing_count14 sizing_count14_qn
count_carry1 nor sizing_count_carry1 sizing_count_carry0n sizing_count0_qn
count_carry2n nand sizing_count_carry2n sizing_count_carry1 sizing_count1
count_carry3 nor sizing_count_carry3 sizing_count_carry2n sizing_count2_qn
count_carry4n nand sizing_count_carry4n sizing_count_carry3 sizing_count3
count_carry5 nor sizing_count_carry5 sizing_count_carry4n sizing_count4_qn
count_carry6n nand sizing_count_carry6n sizing_count_carry5 sizing_count5
count_carry7 nor sizing_count_carry7 sizing_count_carry6n sizing_count6_qn
count_carry8n nand sizing_count_carry8n sizing_count_carry7 sizing_count7
count_carry9 nor sizing_count_carry9 sizing_count_carry8n sizing_count8_qn
count_carry10n nand sizing_count_carry10n sizing_count_carry9 sizing_count9
count_carry11 nor sizing_count_carry11 sizing_count_carry10n sizing_count10_qn
count_carry12n nand sizing_count_carry12n sizing_count_carry11 sizing_count11
count_carry13 nor sizing_count_carry13 sizing_count_carry12n sizing_count12_qn
count_carry14n nand sizing_count_carry14n sizing_count_carry13 sizing_count13
count_carry15 nor sizing_count_carry15 sizing_count_carry14n sizing_count14_qn
count_sum0 xor sizing_count_sum0n sizing_count0 sizing_count_carry0n
count_next0 nor sizing_count_next0 u_table._05754_ sizing_count_sum0n
count0 sdfh sizing_count0_qn sizing_count_next0 register=u_table.saturated_count_q[0]$_DFFE_PP_ clock=clk_core
count_sum1 xor sizing_count_sum1n sizing_count1_qn sizing_count_carry1
count_next1 nor sizing_count_next1 u_table._05754_ sizing_count_sum1n
count1 sdfh sizing_count1_qn sizing_count_next1 register=u_table.saturated_count_q[1]$_DFFE_PP_ clock=clk_core
count_sum2 xor sizing_count_sum2n sizing_count2 sizing_count_carry2n
count_next2 nor sizing_count_next2 u_table._05754_ sizing_count_sum2n
count2 sdfh sizing_count2_qn sizing_count_next2 register=u_table.saturated_count_q[2]$_DFFE_PP_ clock=clk_core
count_sum3 xor sizing_count_sum3n sizing_count3_qn sizing_count_carry3
count_next3 nor sizing_count_next3 u_table._05754_ sizing_count_sum3n
count3 sdfh sizing_count3_qn sizing_count_next3 register=u_table.saturated_count_q[3]$_DFFE_PP_ clock=clk_core
count_sum4 xor sizing_count_sum4n sizing_count4 sizing_count_carry4n
count_next4 nor sizing_count_next4 u_table._05754_ sizing_count_sum4n
count4 sdfh sizing_count4_qn sizing_count_next4 register=u_table.saturated_count_q[4]$_DFFE_PP_ clock=clk_core
count_sum5 xor sizing_count_sum5n sizing_count5_qn sizing_count_carry5
count_next5 nor sizing_count_next5 u_table._05754_ sizing_count_sum5n
count5 sdfh sizing_count5_qn sizing_count_next5 register=u_table.saturated_count_q[5]$_DFFE_PP_ clock=clk_core
count_sum6 xor sizing_count_sum6n sizing_count6 sizing_count_carry6n
count_next6 nor sizing_count_next6 u_table._05754_ sizing_count_sum6n
count6 sdfh sizing_count6_qn sizing_count_next6 register=u_table.saturated_count_q[6]$_DFFE_PP_ clock=clk_core
count_sum7 xor sizing_count_sum7n sizing_count7_qn sizing_count_carry7
count_next7 nor sizing_count_next7 u_table._05754_ sizing_count_sum7n
count7 sdfh sizing_count7_qn sizing_count_next7 register=u_table.saturated_count_q[7]$_DFFE_PP_ clock=clk_core
count_sum8 xor sizing_count_sum8n sizing_count8 sizing_count_carry8n
count_next8 nor sizing_count_next8 u_table._05754_ sizing_count_sum8n
count8 sdfh sizing_count8_qn sizing_count_next8 register=u_table.saturated_count_q[8]$_DFFE_PP_ clock=clk_core
count_sum9 xor sizing_count_sum9n sizing_count9_qn sizing_count_carry9
count_next9 nor sizing_count_next9 u_table._05754_ sizing_count_sum9n
count9 sdfh sizing_count9_qn sizing_count_next9 register=u_table.saturated_count_q[9]$_DFFE_PP_ clock=clk_core
count_sum10 xor sizing_count_sum10n sizing_count10 sizing_count_carry10n
count_next10 nor sizing_count_next10 u_table._05754_ sizing_count_sum10n
count10 sdfh sizing_count10_qn sizing_count_next10 register=u_table.saturated_count_q[10]$_DFFE_PP_ clock=clk_core
count_sum11 xor sizing_count_sum11n sizing_count11_qn sizing_count_carry11
count_next11 nor sizing_count_next11 u_table._05754_ sizing_count_sum11n
count11 sdfh sizing_count11_qn sizing_count_next11 register=u_table.saturated_count_q[11]$_DFFE_PP_ clock=clk_core
count_sum12 xor sizing_count_sum12n sizing_count12 sizing_count_carry12n
count_next12 nor sizing_count_next12 u_table._05754_ sizing_count_sum12n
count12 sdfh sizing_count12_qn sizing_count_next12 register=u_table.saturated_count_q[12]$_DFFE_PP_ clock=clk_core
count_sum13 xor sizing_count_sum13n sizing_count13_qn sizing_count_carry13
count_next13 nor sizing_count_next13 u_table._05754_ sizing_count_sum13n
count13 sdfh sizing_count13_qn sizing_count_next13 register=u_table.saturated_count_q[13]$_DFFE_PP_ clock=clk_core
count_sum14 xor sizing_count_sum14n sizing_count14 sizing_count_carry14n
count_next14 nor sizing_count_next14 u_table._05754_ sizing_count_sum14n
count14 sdfh sizing_count14_qn sizing_count_next14 register=u_table.saturated_count_q[14]$_DFFE_PP_ clock=clk_core
count_sum15 xor sizing_count_sum15n sizing_count15_qn sizing_count_carry15
count_next15 nor sizing_count_next15 u_table._05754_ sizing_count_sum15n
count15 sdfh sizing_count15_qn sizing_count_next15 register=u_table.saturated_count_q[15]$_DFFE_PP_ clock=clk_core

# Read of word 13: the count is ORed into each bit of the response data, which is zero on a
# read of word 13 in release 1.0. The select is a read (execute_q and not access_write_q) of
# word 13 with low_hit set and no other decode set.
read_lowsel nand sizing_read_lowseln u_table._05924_ u_table._06108_
read_word13 inv sizing_read_word13 u_table._06165_
read_executen nand sizing_read_word13_executen sizing_read_word13 u_table._03148_
read_select nor sizing_read_select sizing_read_lowseln sizing_read_word13_executen
read_selectn inv sizing_read_selectn sizing_read_select
read_idn nand sizing_read_idn u_table._08434_ u_table._03148_
cut u_table.response_data[0]$_DFFE_PP_ D sizing_response0
read_keep0 nand sizing_response0_keepn u_table._12518_ sizing_read_idn
read_or0 oai sizing_response0 sizing_response0_keepn sizing_response0_keepn sizing_read_selectn sizing_count0_qn
cut u_table.response_data[1]$_DFFE_PP_ D sizing_response1
read_or1 aoi sizing_response1_n u_table._12519_ u_table._12519_ sizing_read_select sizing_count1
read_out1 nand sizing_response1 sizing_response1_n sizing_read_idn
cut u_table.response_data[2]$_DFFE_PP_ D sizing_response2
read_keep2 inv sizing_response2_keepn u_table._12496_
read_or2 oai sizing_response2 sizing_response2_keepn sizing_response2_keepn sizing_read_selectn sizing_count2_qn
cut u_table.response_data[3]$_DFFE_PP_ D sizing_response3
read_or3 aoi sizing_response3_n u_table._12486_ u_table._12486_ sizing_read_select sizing_count3
read_out3 inv sizing_response3 sizing_response3_n
cut u_table.response_data[4]$_DFFE_PP_ D sizing_response4
read_keep4 inv sizing_response4_keepn u_table._12489_
read_or4 oai sizing_response4 sizing_response4_keepn sizing_response4_keepn sizing_read_selectn sizing_count4_qn
cut u_table.response_data[5]$_DFFE_PP_ D sizing_response5
read_or5 aoi sizing_response5_n u_table._12508_ u_table._12508_ sizing_read_select sizing_count5
read_out5 inv sizing_response5 sizing_response5_n
cut u_table.response_data[6]$_DFFE_PP_ D sizing_response6
read_keep6 inv sizing_response6_keepn u_table._12491_
read_or6 oai sizing_response6 sizing_response6_keepn sizing_response6_keepn sizing_read_selectn sizing_count6_qn
cut u_table.response_data[7]$_DFFE_PP_ D sizing_response7
read_or7 aoi sizing_response7_n u_table._12443_ u_table._12443_ sizing_read_select sizing_count7
read_out7 inv sizing_response7 sizing_response7_n
cut u_table.response_data[8]$_DFFE_PP_ D sizing_response8
read_keep8 inv sizing_response8_keepn u_table._12494_
read_or8 oai sizing_response8 sizing_response8_keepn sizing_response8_keepn sizing_read_selectn sizing_count8_qn
cut u_table.response_data[9]$_DFFE_PP_ D sizing_response9
read_or9 aoi sizing_response9_n u_table._12439_ u_table._12439_ sizing_read_select sizing_count9
read_out9 inv sizing_response9 sizing_response9_n
cut u_table.response_data[10]$_DFFE_PP_ D sizing_response10
read_keep10 inv sizing_response10_keepn u_table._12391_
read_or10 oai sizing_response10 sizing_response10_keepn sizing_response10_keepn sizing_read_selectn sizing_count10_qn
cut u_table.response_data[11]$_DFFE_PP_ D sizing_response11
read_or11 aoi sizing_response11_n u_table._12459_ u_table._12459_ sizing_read_select sizing_count11
read_out11 inv sizing_response11 sizing_response11_n
cut u_table.response_data[12]$_DFFE_PP_ D sizing_response12
read_keep12 inv sizing_response12_keepn u_table._12445_
read_or12 oai sizing_response12 sizing_response12_keepn sizing_response12_keepn sizing_read_selectn sizing_count12_qn
cut u_table.response_data[13]$_DFFE_PP_ D sizing_response13
read_or13 aoi sizing_response13_n u_table._12437_ u_table._12437_ sizing_read_select sizing_count13
read_out13 inv sizing_response13 sizing_response13_n
cut u_table.response_data[14]$_DFFE_PP_ D sizing_response14
read_keep14 inv sizing_response14_keepn u_table._12492_
read_or14 oai sizing_response14 sizing_response14_keepn sizing_response14_keepn sizing_read_selectn sizing_count14_qn
cut u_table.response_data[15]$_DFFE_PP_ D sizing_response15
read_keep15 inv sizing_response15_keepn u_table._12446_
read_or15 oai sizing_response15 sizing_response15_keepn sizing_response15_keepn sizing_read_selectn sizing_count15_qn
