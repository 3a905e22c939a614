# ----------------------------------------------------------------------------
# t19a-eco.txt  Routed ECO list of top layout T19a
# ----------------------------------------------------------------------------

# This list applies to layout T19a of commit e48bce4 (flow/seaway/eco.txt at
# commit e7a1ca1), whose instance names it holds, and is kept for that layout
# only. Each line gives an instance the cell named, and the wires of its nets are
# routed again. The sign-off timer's slews were tried on each change first.
#
# instance       cell                  reason
_067882_         INVx3_ASAP7_75t_L     F08: tone_out_data[119] missed setup by 23.5 ps at SS in flat timing, through an RVT INVx1, a BUFx2 and an HB1xp67 port buffer, with over 60 ps of hold at FF
rebuffer6391     BUFx6f_ASAP7_75t_L    the same path
output11974      BUFx4f_ASAP7_75t_L    the same path, its port buffer
u_collector_reset.stage[1]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_L   F08: tone_out_valid missed setup by 22.9 ps at SS, from the collector's reset synchronizer through seven buffers on a long route
_075911_         AO21x2_ASAP7_75t_L    the same path
rebuffer6565     BUFx6f_ASAP7_75t_L    F08: tone_out_data[45] missed setup by 16.4 ps at SS through two BUFx2 and an HB1xp67 port buffer
rebuffer13523    BUFx6f_ASAP7_75t_L    the same path
output12148      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_067930_         INVx3_ASAP7_75t_L     F08: tone_out_data[174] missed setup by 9.1 ps at SS through an INVx1, an RVT BUFx2 and a BUFx3
rebuffer6452     BUFx4f_ASAP7_75t_L    the same path
rebuffer13486    BUFx6f_ASAP7_75t_L    the same path
rebuffer6604     BUFx4f_ASAP7_75t_L    F08: tone_out_data[80] missed setup by 5.7 ps at SS through a BUFx2 and a BUFx3
rebuffer13537    BUFx6f_ASAP7_75t_L    the same path
_067956_         INVx3_ASAP7_75t_L     F08: tone_out_data[205] missed setup by 5.5 ps at SS through an RVT INVx1, a BUFx2 and an HB1xp67 port buffer
rebuffer6487     BUFx6f_ASAP7_75t_L    the same path
output12070      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer6372     BUFx4f_ASAP7_75t_L    F08: tone_out_data[101], +3.0 ps at SS, among the next ends, through a BUFx2 and a BUFx3
rebuffer13463    BUFx6f_ASAP7_75t_L    the same path
output11952      BUFx6f_ASAP7_75t_L    F08: tone_in_ready, +4.1 ps at SS, its port buffer
rebuffer13505    BUFx6f_ASAP7_75t_L    F08: tone_out_data[232], +4.2 ps at SS
rebuffer6455     BUFx4f_ASAP7_75t_L    F08: tone_out_data[177], +4.5 ps at SS, through a BUFx2 and a BUFx3
rebuffer13488    BUFx6f_ASAP7_75t_L    the same path
rebuffer13462    BUFx4f_ASAP7_75t_L    F08: tone_out_data[100], +5.8 ps at SS, through an RVT BUFx2 and a BUFx3
rebuffer16089    BUFx6f_ASAP7_75t_L    the same path
rebuffer6422     BUFx4f_ASAP7_75t_L    F08: tone_out_data[147], +7.0 ps at SS, through two BUFx2 and an HB1xp67 port buffer
rebuffer13477    BUFx4f_ASAP7_75t_L    the same path
output12005      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_067995_         INVx3_ASAP7_75t_L     F08: tone_out_data[249], +9.5 ps at SS, through an RVT INVx1, a BUFx2 and an HB1xp67 port buffer
rebuffer6535     BUFx6f_ASAP7_75t_L    the same path
output12118      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer3227     BUFx4f_ASAP7_75t_L    S44: u_solver.cin_data[3] to u_part5/cin_data[3] missed setup by 25.1 ps at SS on the partition's view, through an HB1xp67 with 180 ps of slew; +52.7 ps at SS and +141.3 ps of hold at FF with the BUFx4f on S44's parasitics
