# the revision's cells on the spares of the 1.3 base, as make spare-report gives them on its routed DEF
# new:NAME is a net of the revision. Every other net is a net of the base with the function
# needed, found by random simulation of the base netlist and checked to read the same
# registers, taken where it has no wire on Metal5 or TopMetal1 and room under the fanout
# limit of 8. Each read data bit gets a multiplexer ahead of the first buffer or inverter
# after the read logic, and the value it selects follows the inversions from there to the
# port. Bits 12 and 13 take the complement of the STATUS select, with the data inputs
# swapped, since the select's net has room for two more loads only
cell	master	instance	pin	net
g_channel[0].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g19_nor_1	A	spare_g19_flop_1_scan_q
g_channel[0].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g19_nor_1	B	_090918_
g_channel[0].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g19_nor_1	Y	new:eco_lost_hold_0
g_channel[0].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g19_nor_0	A	new:eco_lost_hold_0
g_channel[0].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g19_nor_0	B	net9649
g_channel[0].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g19_nor_0	Y	new:eco_lost_next_0
g_channel[0].u_channel.u_record.lost_flag	sg13g2_sdfrbpq_1	spare_g19_flop_1	D	new:eco_lost_next_0
g_channel[1].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g20_nor_1	A	spare_g19_flop_0_scan_q
g_channel[1].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g20_nor_1	B	_094554_
g_channel[1].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g20_nor_1	Y	new:eco_lost_hold_1
g_channel[1].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g20_nor_0	A	new:eco_lost_hold_1
g_channel[1].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g20_nor_0	B	net9706
g_channel[1].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g20_nor_0	Y	new:eco_lost_next_1
g_channel[1].u_channel.u_record.lost_flag	sg13g2_sdfrbpq_1	spare_g19_flop_0	D	new:eco_lost_next_1
g_channel[2].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g29_nor_0	A	spare_g29_flop_0_scan_q
g_channel[2].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g29_nor_0	B	_090503_
g_channel[2].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_g29_nor_0	Y	new:eco_lost_hold_2
g_channel[2].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g29_nor_1	A	new:eco_lost_hold_2
g_channel[2].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g29_nor_1	B	net25867
g_channel[2].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_g29_nor_1	Y	new:eco_lost_next_2
g_channel[2].u_channel.u_record.lost_flag	sg13g2_sdfrbpq_1	spare_g29_flop_0	D	new:eco_lost_next_2
g_channel[3].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_record2_nor_0	A	spare_record2_flop_0_scan_q
g_channel[3].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_record2_nor_0	B	_084744_
g_channel[3].u_channel.u_record.lost_hold	sg13g2_nor2_2	spare_record2_nor_0	Y	new:eco_lost_hold_3
g_channel[3].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_record2_nor_1	A	new:eco_lost_hold_3
g_channel[3].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_record2_nor_1	B	net9786
g_channel[3].u_channel.u_record.lost_next	sg13g2_nor2_2	spare_record2_nor_1	Y	new:eco_lost_next_3
g_channel[3].u_channel.u_record.lost_flag	sg13g2_sdfrbpq_1	spare_record2_flop_0	D	new:eco_lost_next_3
u_sync_lost.stage[0]	sg13g2_sdfrbpq_1	spare_sync_flop_2	D	spare_g19_flop_1_scan_q
u_sync_lost.stage[1]	sg13g2_sdfrbpq_1	spare_sync_flop_4	D	spare_g19_flop_0_scan_q
u_sync_lost.stage[2]	sg13g2_sdfrbpq_1	spare_sync_flop_3	D	spare_g29_flop_0_scan_q
u_sync_lost.stage[3]	sg13g2_sdfrbpq_1	spare_sync_flop_1	D	spare_record2_flop_0_scan_q
u_sync_lost.stage[4]	sg13g2_sdfrbpq_1	spare_sync_flop_5	D	spare_sync_flop_2_scan_q
u_sync_lost.stage[5]	sg13g2_sdfrbpq_1	spare_sync_flop_0	D	spare_sync_flop_4_scan_q
u_sync_lost.stage[6]	sg13g2_sdfrbpq_1	spare_g14_flop_0	D	spare_sync_flop_3_scan_q
u_sync_lost.stage[7]	sg13g2_sdfrbpq_1	spare_g14_flop_1	D	spare_sync_flop_1_scan_q
read_data_tie	sg13g2_tiehi	spare_read_tiehi	L_HI	new:eco_tie_high
read_data_mux[8]	sg13g2_mux2_2	spare_read_mux_7	A0	net33009
read_data_mux[8]	sg13g2_mux2_2	spare_read_mux_7	A1	new:eco_tie_high
read_data_mux[8]	sg13g2_mux2_2	spare_read_mux_7	S	net22958
read_data_mux[8]	sg13g2_mux2_2	spare_read_mux_7	X	new:eco_read_data_8
read_data_mux[8]	sg13g2_inv_4	remap33056	A	new:eco_read_data_8
read_data_mux[9]	sg13g2_mux2_2	spare_read_mux_1	A0	net26690
read_data_mux[9]	sg13g2_mux2_2	spare_read_mux_1	A1	new:eco_tie_high
read_data_mux[9]	sg13g2_mux2_2	spare_read_mux_1	S	net22958
read_data_mux[9]	sg13g2_mux2_2	spare_read_mux_1	X	new:eco_read_data_9
read_data_mux[9]	sg13g2_inv_2	rebuffer32701	A	new:eco_read_data_9
read_data_inverter[10]	sg13g2_inv_2	spare_read_inv_2	A	spare_sync_flop_5_scan_q
read_data_inverter[10]	sg13g2_inv_2	spare_read_inv_2	Y	new:eco_lost_inverted_10
read_data_mux[10]	sg13g2_mux2_2	spare_read_mux_3	A0	net33014
read_data_mux[10]	sg13g2_mux2_2	spare_read_mux_3	A1	new:eco_lost_inverted_10
read_data_mux[10]	sg13g2_mux2_2	spare_read_mux_3	S	_034176_
read_data_mux[10]	sg13g2_mux2_2	spare_read_mux_3	X	new:eco_read_data_10
read_data_mux[10]	sg13g2_inv_4	remap33067	A	new:eco_read_data_10
read_data_mux[11]	sg13g2_mux2_2	spare_read_mux_4	A0	net23450
read_data_mux[11]	sg13g2_mux2_2	spare_read_mux_4	A1	spare_sync_flop_0_scan_q
read_data_mux[11]	sg13g2_mux2_2	spare_read_mux_4	S	_034176_
read_data_mux[11]	sg13g2_mux2_2	spare_read_mux_4	X	new:eco_read_data_11
read_data_mux[11]	sg13g2_buf_4	rebuffer23450	A	new:eco_read_data_11
read_data_mux[12]	sg13g2_mux2_2	spare_read_mux_5	A1	net23451
read_data_mux[12]	sg13g2_mux2_2	spare_read_mux_5	A0	spare_g14_flop_0_scan_q
read_data_mux[12]	sg13g2_mux2_2	spare_read_mux_5	S	_034177_
read_data_mux[12]	sg13g2_mux2_2	spare_read_mux_5	X	new:eco_read_data_12
read_data_mux[12]	sg13g2_buf_4	rebuffer23451	A	new:eco_read_data_12
read_data_mux[13]	sg13g2_mux2_2	spare_read_mux_0	A1	net26663
read_data_mux[13]	sg13g2_mux2_2	spare_read_mux_0	A0	spare_g14_flop_1_scan_q
read_data_mux[13]	sg13g2_mux2_2	spare_read_mux_0	S	_034177_
read_data_mux[13]	sg13g2_mux2_2	spare_read_mux_0	X	new:eco_read_data_13
read_data_mux[13]	sg13g2_inv_2	rebuffer32699	A	new:eco_read_data_13
