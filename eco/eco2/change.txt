# ECO 2 on release 1.3, wired from its spare cells: one gate a line, "NAME KIND OUTPUT INPUT..." with the inputs in the kind's pin order (A B, A1 A2 B1 B2, or D for sdfh, whose QN is the output; register= names the register it stands for), or "cut CELL PIN NET", which moves an existing pin onto NET
# CANCEL_OFF, CTRL[1] (register 0x008, bit 1), makes each pass swap clear the canceller CFO set
# instead of loading it, and the ID becomes 0x43464F03. Nets named sizing_* are new; every other
# net is release 1.3's. It starts from sizing case 2 of release 1.3 with the canceller clear's OR
# redesigned.

# CTRL[1]: written with the CTRL write that loads MAP_VALID (u_table._07133_ is its complement),
# from access_data_q[1], and cleared by the core reset
ctrl_write inv sizing_ctrl_write u_table._07133_
ctrl_select oai sizing_ctrl_select u_table._07133_ u_table._02538_ sizing_ctrl_write sizing_ctrl_qn
ctrl_selectn inv sizing_ctrl_selectn sizing_ctrl_select
ctrl_next nor sizing_ctrl_next u_table._05754_ sizing_ctrl_selectn
ctrl sdfh sizing_ctrl_qn sizing_ctrl_next register=u_table.cancel_off_q$_DFFE_PP_ clock=clk_core

# Read back at bit 1 of word 2: a read (execute_q, _06973_ is its complement) of word 2
# (u_table._06787_ is the complement of its address decode) with low_hit set, no other decode set
# and access_write_q clear (u_table.eco1_07259_). It goes in at the hold term of
# response_data[1]'s data gate (pins A1 and A2, execute_q as net10856 and QN through net10790),
# which the read tree does not pass through.
read_word2 nor sizing_read_word2 u_table._06787_ _06973_
read_selectn nand sizing_read_selectn u_table.eco1_07259_ sizing_read_word2
read_hold1n oai sizing_response1_holdn _00046_ net10856 sizing_read_selectn sizing_ctrl_qn
read_hold1 inv sizing_response1_hold sizing_response1_holdn
cut u_table.eco1_22034_ A1 sizing_response1_hold
cut u_table.eco1_22034_ A2 sizing_response1_hold

# ID 0x43464F03: bit 0 is set on a read of the ID. The term goes in beside the hold term of
# response_data[0] (pin C of its data gate, the OR of execute_q and QN), which the read
# tree does not pass through. u_table._08435_ is the complement of the ID read term.
read_hold0n oai sizing_response0_hold u_table._03148_ _00045_ u_table._08435_ _06973_
read_hold0 inv sizing_response0_holdn sizing_response0_hold
cut u_table.eco1_22060_ C sizing_response0_holdn

# Canceller clear: a swap (seq_swap, _06992_ is its complement) with CTRL[1] set clears the
# canceller set instead of loading it. net4089 is the clear (core reset, or the start of pass 1)
# ahead of its six buffers. The draft's OAI22 with both A pins on one net raised its output through
# two series PMOS into the buffers' 64 um. Here the OR is a NOR2 and an inverter beside the
# clear's driver, and a BUFx2 near the buffers drives them.
clear_swap nor sizing_clear_swap _06992_ sizing_ctrl_qn
clear_orn nor sizing_clear_n net4089 sizing_clear_swap
clear_or inv sizing_clear_p sizing_clear_n
clear_drive buf sizing_clear sizing_clear_p
cut rebuffer3960 A sizing_clear
cut rebuffer4187 A sizing_clear
cut rebuffer4188 A sizing_clear
cut rebuffer4189 A sizing_clear
cut rebuffer4190 A sizing_clear
cut rebuffer4191 A sizing_clear
