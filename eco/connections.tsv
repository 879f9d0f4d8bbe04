# ============================================================================
# connections.tsv : pin connections of ECO 2, release 2.1
# ============================================================================
#
# Each row gives one pin whose net changes, the net that it joins and the net
# that it leaves. flow/eco2_apply.tcl resolves every net on release 2.0's
# final database before it changes anything, and stops on a row whose pin is
# not on the net given under 'was'.
#
# Instance   name as in the database, without escapes. drv(INSTANCE/PIN) is
#            the cell that drives the net on that pin.
# Net        new NAME          a net made by this change
#            net NAME          a kept net, by name
#            pin INSTANCE/PIN  the kept net on that pin of release 2.0
#            leaf NET          the net of NET's buffer tree (BUF cells only)
#                              with the sink nearest the instance
#            clock INSTANCE    the leaf net of INSTANCE's clock, with the same
#                              root and gating, with the sink nearest the
#                              instance
#            none              left open
# Was        tie               the spare's own TIELO net
#            net NAME          the net that the pin leaves
#            pin INSTANCE/PIN  the net on that pin of release 2.0

# instance	pin	net	was

# Copy of UPDATE_EN, group 27 (nearest the dispatch terms of the input stage).
# The buffer delays update_en, whose register is clocked about 65 ps ahead
# of the copy's leaf: without it the path held by 3.6 ps at FF (placement
# estimate).
g_spare[27].u_group/u_nand2_a	A	pin u_input/status_parity$_SDFFE_PP0P_/D	tie
g_spare[27].u_group/u_nand2_a	B	pin u_input/status_parity$_SDFFE_PP0P_/QN	tie
g_spare[27].u_group/u_nand2_a	Y	new update_load_n	none
g_spare[27].u_group/u_inv_a	A	new update_load_n	tie
g_spare[27].u_group/u_inv_a	Y	new update_load	none
g_spare[27].u_group/u_buf	A	leaf update_en	tie
g_spare[27].u_group/u_buf	Y	new update_en_delayed	none
g_spare[27].u_group/u_aoi22	A1	new update_load	tie
g_spare[27].u_group/u_aoi22	A2	new update_en_delayed	tie
g_spare[27].u_group/u_aoi22	B1	new update_load_n	tie
g_spare[27].u_group/u_aoi22	B2	new update_copy	tie
g_spare[27].u_group/u_aoi22	Y	new update_select_n	none
g_spare[27].u_group/u_nor2_a	A	leaf rst	tie
g_spare[27].u_group/u_nor2_a	B	new update_select_n	tie
g_spare[27].u_group/u_nor2_a	Y	new update_copy_next	none
g_spare[27].u_group/u_flop	D	new update_copy_next	tie
g_spare[27].u_group/u_flop	CLK	clock u_input/n_shadow[0]$_SDFFE_PP0P_	tie
g_spare[27].u_group/u_flop	SE	leaf scan_en	tie
g_spare[27].u_group/u_flop	SI	pin u_input/expected[9]$_SDFFE_PP0P_/SI	tie
g_spare[27].u_group/u_flop	QN	new update_copy_n	none
g_spare[27].u_group/u_inv_b	A	new update_copy_n	tie
g_spare[27].u_group/u_inv_b	Y	new update_copy	none

# Dispatch enable of each pair takes the copy; CTRL still reads update_en
drv(u_input/terms_s1[1]$_DFFE_PP_/D)	A1	new update_copy	net update_en

# Scan: the new flop enters chain 5 between expected[10] and expected[9]
u_input/expected[9]$_SDFFE_PP0P_	SI	new update_copy_n	pin u_input/expected[10]$_SDFFE_PP0P_/QN

# STATUS bit 3, group 28 (nearest the read decode of the register file).
# The buffer drives the 70 um to the read-data register, where the NOR2
# alone gave a 265 ps slew at SS (placement estimate).
g_spare[28].u_group/u_nand2_a	A	net u_regfile/_0544_	tie
g_spare[28].u_group/u_nand2_a	B	net u_regfile/_1020_	tie
g_spare[28].u_group/u_nand2_a	Y	new status_select_n	none
g_spare[28].u_group/u_nor2_a	A	new status_select_n	tie
g_spare[28].u_group/u_nor2_a	B	new update_copy_n	tie
g_spare[28].u_group/u_nor2_a	Y	new status_active	none
g_spare[28].u_group/u_inv_a	A	pin drv(u_regfile/core_rdata[3]$_SDFFCE_PN0P_/D)/B2	tie
g_spare[28].u_group/u_inv_a	Y	new read_bit3_term	none
g_spare[28].u_group/u_nor2_b	A	new read_bit3_term	tie
g_spare[28].u_group/u_nor2_b	B	new status_active	tie
g_spare[28].u_group/u_nor2_b	Y	new read_bit3_merged_n	none
g_spare[28].u_group/u_buf	A	new read_bit3_merged_n	tie
g_spare[28].u_group/u_buf	Y	new read_bit3_drive_n	none
drv(u_regfile/core_rdata[3]$_SDFFCE_PN0P_/D)	B2	new read_bit3_drive_n	pin drv(u_regfile/core_rdata[3]$_SDFFCE_PN0P_/D)/B2

# Revision bit 0 from 0 to 1
u_regfile/g_revision[0].u_bit/u_high	H	pin u_regfile/g_revision[0].u_bit/u_low/L	net u_regfile/g_revision[0].u_bit/high
u_regfile/g_revision[0].u_bit/u_low	L	new u_regfile/g_revision[0].u_bit/low	pin u_regfile/g_revision[0].u_bit/u_low/L
