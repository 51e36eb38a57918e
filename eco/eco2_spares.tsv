# Spare cells of cluster 16 used by release 1.4 (revision C1), and the registers they drive.
# Each selection is D = D_old OR (clear AND pulse) from an a21oi and an inverter. The clear is
# taken from net2696 through a spare buffer, since its source net already has eight loads, and the
# ignored-packet pulse exists near the counters only inverted (net9172).
instance	master	cluster	pin	net
spare_c16_buf_0	sg13g2_buf_1	16	A	net2696
spare_c16_buf_0	sg13g2_buf_1	16	X	eco2_clear
spare_c16_inv_12	sg13g2_inv_1	16	A	net9172
spare_c16_inv_12	sg13g2_inv_1	16	Y	eco2_ignored_pulse
spare_c16_a21oi_3	sg13g2_a21oi_1	16	A1	eco2_clear
spare_c16_a21oi_3	sg13g2_a21oi_1	16	A2	net6208
spare_c16_a21oi_3	sg13g2_a21oi_1	16	B1	u_core.u_regs._0480_
spare_c16_a21oi_3	sg13g2_a21oi_1	16	Y	eco2_ecc_corrected_select
spare_c16_inv_7	sg13g2_inv_1	16	A	eco2_ecc_corrected_select
spare_c16_inv_7	sg13g2_inv_1	16	Y	eco2_ecc_corrected_next
u_core.u_regs.ecc_corrected[0]$_DFFE_PN0P_	sg13g2_sdfrbpq_1	-	D	eco2_ecc_corrected_next
spare_c16_a21oi_2	sg13g2_a21oi_1	16	A1	eco2_clear
spare_c16_a21oi_2	sg13g2_a21oi_1	16	A2	net9288
spare_c16_a21oi_2	sg13g2_a21oi_1	16	B1	u_core.u_regs._0538_
spare_c16_a21oi_2	sg13g2_a21oi_1	16	Y	eco2_crc_errors_select
spare_c16_inv_3	sg13g2_inv_1	16	A	eco2_crc_errors_select
spare_c16_inv_3	sg13g2_inv_1	16	Y	eco2_crc_errors_next
u_core.u_regs.crc_errors[0]$_DFFE_PN0P_	sg13g2_sdfrbpq_1	-	D	eco2_crc_errors_next
spare_c16_a21oi_1	sg13g2_a21oi_1	16	A1	eco2_clear
spare_c16_a21oi_1	sg13g2_a21oi_1	16	A2	eco2_ignored_pulse
spare_c16_a21oi_1	sg13g2_a21oi_1	16	B1	u_core.u_regs._0511_
spare_c16_a21oi_1	sg13g2_a21oi_1	16	Y	eco2_ignored_packets_select
spare_c16_inv_4	sg13g2_inv_1	16	A	eco2_ignored_packets_select
spare_c16_inv_4	sg13g2_inv_1	16	Y	eco2_ignored_packets_next
u_core.u_regs.ignored_packets[0]$_DFFE_PN0P_	sg13g2_sdfrbpq_1	-	D	eco2_ignored_packets_next
