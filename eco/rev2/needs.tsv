# cells of the revision, each with the cell kind it takes, its clock domain (flip-flops) and the instances it joins
name	kind	domain	anchor
g_channel[0].u_channel.u_record.lost_flag	flop	sample	g_channel[0].u_channel.u_record.drops[0]
g_channel[0].u_channel.u_record.lost_hold	nor	-	g_channel[0].u_channel.u_record.drops[0]
g_channel[0].u_channel.u_record.lost_next	nor	-	g_channel[0].u_channel.u_record.drops[0]
g_channel[1].u_channel.u_record.lost_flag	flop	sample	g_channel[1].u_channel.u_record.drops[0]
g_channel[1].u_channel.u_record.lost_hold	nor	-	g_channel[1].u_channel.u_record.drops[0]
g_channel[1].u_channel.u_record.lost_next	nor	-	g_channel[1].u_channel.u_record.drops[0]
g_channel[2].u_channel.u_record.lost_flag	flop	sample	g_channel[2].u_channel.u_record.drops[0]
g_channel[2].u_channel.u_record.lost_hold	nor	-	g_channel[2].u_channel.u_record.drops[0]
g_channel[2].u_channel.u_record.lost_next	nor	-	g_channel[2].u_channel.u_record.drops[0]
g_channel[3].u_channel.u_record.lost_flag	flop	sample	g_channel[3].u_channel.u_record.drops[0]
g_channel[3].u_channel.u_record.lost_hold	nor	-	g_channel[3].u_channel.u_record.drops[0]
g_channel[3].u_channel.u_record.lost_next	nor	-	g_channel[3].u_channel.u_record.drops[0]
u_sync_lost.stage[0]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[1]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[2]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[3]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[4]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[5]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[6]	flop	fabric	u_sync_status.stage[0]
u_sync_lost.stage[7]	flop	fabric	u_sync_status.stage[0]
read_data_mux[8]	mux	-	port:ahb_hrdata[8]
read_data_mux[9]	mux	-	port:ahb_hrdata[9]
read_data_mux[10]	mux	-	port:ahb_hrdata[10]
read_data_mux[11]	mux	-	port:ahb_hrdata[11]
read_data_mux[12]	mux	-	port:ahb_hrdata[12]
read_data_mux[13]	mux	-	port:ahb_hrdata[13]
read_data_inverter[10]	inv	-	port:ahb_hrdata[10]
