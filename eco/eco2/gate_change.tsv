# gate-level change of ECO 2 on the routed 3.1 netlist; one row a pin, "-" is an open output
# cell	master	role	pin	before	after
spare_c57_flop0	SDFHx1_ASAP7_75t_R	CACHE_HOLD register, scan chain 1 between bursts[3] and bursts[4]	CLK	spare_c57_lo	clknet_leaf_4_clk_core_ungated5909
spare_c57_flop0	SDFHx1_ASAP7_75t_R	CACHE_HOLD register, scan chain 1 between bursts[3] and bursts[4]	D	spare_c57_lo	eco2_hold_next
spare_c57_flop0	SDFHx1_ASAP7_75t_R	CACHE_HOLD register, scan chain 1 between bursts[3] and bursts[4]	SE	spare_c57_lo	net6334
spare_c57_flop0	SDFHx1_ASAP7_75t_R	CACHE_HOLD register, scan chain 1 between bursts[3] and bursts[4]	SI	spare_c57_lo	u_regs/_0068_
spare_c57_flop0	SDFHx1_ASAP7_75t_R	CACHE_HOLD register, scan chain 1 between bursts[3] and bursts[4]	QN	-	eco2_cache_hold_n
spare_c57_inv0	INVx1_ASAP7_75t_R	CACHE_HOLD true polarity	A	spare_c57_lo	eco2_cache_hold_n
spare_c57_inv0	INVx1_ASAP7_75t_R	CACHE_HOLD true polarity	Y	-	eco2_cache_hold
spare_c57_sel0	AO22x1_ASAP7_75t_R	next state: merged bit 7 on a LOOP_CFG write, else hold, 0 in reset	A1	spare_c57_lo	u_regs/_0564_
spare_c57_sel0	AO22x1_ASAP7_75t_R	next state: merged bit 7 on a LOOP_CFG write, else hold, 0 in reset	A2	spare_c57_lo	u_regs/_0441_
spare_c57_sel0	AO22x1_ASAP7_75t_R	next state: merged bit 7 on a LOOP_CFG write, else hold, 0 in reset	B1	spare_c57_lo	u_regs/_0562_
spare_c57_sel0	AO22x1_ASAP7_75t_R	next state: merged bit 7 on a LOOP_CFG write, else hold, 0 in reset	B2	spare_c57_lo	eco2_cache_hold
spare_c57_sel0	AO22x1_ASAP7_75t_R	next state: merged bit 7 on a LOOP_CFG write, else hold, 0 in reset	Y	-	eco2_hold_next
spare_c57_oai0	OAI21xp5_ASAP7_75t_R	read view bit 7 with CACHE_HOLD at LOOP_CFG	A1	spare_c57_lo	u_regs/_0117_
spare_c57_oai0	OAI21xp5_ASAP7_75t_R	read view bit 7 with CACHE_HOLD at LOOP_CFG	A2	spare_c57_lo	eco2_cache_hold_n
spare_c57_oai0	OAI21xp5_ASAP7_75t_R	read view bit 7 with CACHE_HOLD at LOOP_CFG	B	spare_c57_lo	u_regs/_0196_
spare_c57_oai0	OAI21xp5_ASAP7_75t_R	read view bit 7 with CACHE_HOLD at LOOP_CFG	Y	-	eco2_read7
spare_c57_inv1	INVx2_ASAP7_75t_SL	read view bit 7, inverted as its loads take it	A	spare_c57_lo	eco2_read7
spare_c57_inv1	INVx2_ASAP7_75t_SL	read view bit 7, inverted as its loads take it	Y	-	eco2_read7_n
spare_c57_and0	AND2x2_ASAP7_75t_R	read view bit 1 with the REVISION term, inverted	A	spare_c57_hi	u_regs/_0143_
spare_c57_and0	AND2x2_ASAP7_75t_R	read view bit 1 with the REVISION term, inverted	B	spare_c57_hi	u_regs/_0111_
spare_c57_and0	AND2x2_ASAP7_75t_R	read view bit 1 with the REVISION term, inverted	Y	-	eco2_read1_n
spare_c57_nand1	NAND2xp5_ASAP7_75t_SL	write-back at the cache port, inverted, for the arbiter's grants and data select	A	spare_c57_hi	_1310_
spare_c57_nand1	NAND2xp5_ASAP7_75t_SL	write-back at the cache port, inverted, for the arbiter's grants and data select	B	spare_c57_hi	eco2_cache_hold_n
spare_c57_nand1	NAND2xp5_ASAP7_75t_SL	write-back at the cache port, inverted, for the arbiter's grants and data select	Y	-	eco2_wb_write_n
spare_c57_nor1	NOR2xp67_ASAP7_75t_SL	write-back at the cache port, for the address select	A	spare_c57_lo	_1191_
spare_c57_nor1	NOR2xp67_ASAP7_75t_SL	write-back at the cache port, for the address select	B	spare_c57_lo	eco2_cache_hold
spare_c57_nor1	NOR2xp67_ASAP7_75t_SL	write-back at the cache port, for the address select	Y	-	eco2_wb_write
u_regs/_0921_	OAI22xp33_ASAP7_75t_R	access_rdata[7] next state takes the new read view	B2	u_regs/_0196_	eco2_read7_n
u_regs/_1165_	OAI22xp5_ASAP7_75t_SL	merged bit 7 takes the new read view	A1	u_regs/_0196_	eco2_read7_n
u_regs/_0869_	OAI22xp33_ASAP7_75t_R	access_rdata[1] next state takes the new read view	B1	u_regs/_0143_	eco2_read1_n
u_regs/_1175_	OAI22xp5_ASAP7_75t_SL	merged bit 1 takes the new read view	B1	u_regs/_0143_	eco2_read1_n
u_regs/_0861_	AND5x1_ASAP7_75t_SL	read view bit 0 loses the REVISION term	E	u_regs/_0111_	spare_c57_hi
_1756_	AND3x1_ASAP7_75t_R	seed grant sees the gated write-back	B	_1191_	eco2_wb_write_n
remap7975	AO21x2_ASAP7_75t_R	cache address and data select see the gated write-back	A2	_1191_	eco2_wb_write_n
u_cache/_043_	AND5x1_ASAP7_75t_R	apb grant, chip and write enable see the gated write-back	B	_1191_	eco2_wb_write_n
u_cache/u_sram/_091_	AND2x2_ASAP7_75t_SL	write data select sees the gated write-back	B	_1310_	eco2_wb_write
u_regs/bursts[4]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_R	scan chain 1 continues from the CACHE_HOLD register	SI	u_regs/_0068_	eco2_cache_hold_n
