# ----------------------------------------------------------------------------
# eco.txt  Routed ECO list of the top
# ----------------------------------------------------------------------------

# Each line gives an instance the cell named, and the wires of its nets are
# routed again. The sign-off timer's slews were tried on each change first.
#
# instance       cell                  reason
rebuffer4869     BUFx6f_ASAP7_75t_L    F12: tone_out_subband[2] missed setup by 22.8 ps at SS in flat timing, through a BUFx3, two BUFx2 and an HB1xp67 port buffer, with 138 ps of hold at FF
rebuffer4870     BUFx4f_ASAP7_75t_L    the same path
rebuffer17536    BUFx4f_ASAP7_75t_L    the same path
output13555      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_073326_         INVx3_ASAP7_75t_L     F12: tone_out_data[217] missed setup by 19.3 ps at SS through an INVx1 at 114 ps slew, a BUFx3 driving 27.6 fF and an HB1xp67 port buffer
rebuffer15133    BUFx6f_ASAP7_75t_L    the same path
output13426      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer10803    BUFx6f_ASAP7_75t_L    F12: tone_out_subband[0] missed setup by 15.0 ps at SS through a BUFx3, a BUFx2 and an HB1xp67 port buffer
rebuffer4867     BUFx4f_ASAP7_75t_L    the same path
output13553      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer6333     BUFx6f_ASAP7_75t_L    F12: tone_out_data[113] missed setup by 11.5 ps at SS through two BUFx2 and an HB1xp67 port buffer
rebuffer12024    BUFx4f_ASAP7_75t_L    the same path
output13311      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer6395     BUFx4f_ASAP7_75t_L    F12: tone_out_data[16] missed setup by 10.2 ps at SS through two BUFx2 and an HB1xp67 port buffer
rebuffer17554    BUFx4f_ASAP7_75t_L    the same path
output13373      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_072587_         INVx3_ASAP7_75t_L     F12: tone_out_data[168] missed setup by 8.0 ps at SS through an INVx1 at 137 ps slew and an HB1xp67 port buffer
output13371      BUFx4f_ASAP7_75t_L    the same path, its port buffer
output13552      BUFx4f_ASAP7_75t_L    F12: tone_out_first missed setup by 4.6 ps at SS, its HB1xp67 port buffer
output13554      BUFx4f_ASAP7_75t_L    F12: tone_out_subband[1] missed setup by 3.4 ps at SS, its HB1xp67 port buffer
rebuffer12513    BUFx4f_ASAP7_75t_L    F12: tone_out_data[189] missed setup by 1.1 ps at SS through a BUFx2 driving 19.2 fF and an HB1xp67 port buffer
output13394      BUFx4f_ASAP7_75t_L    the same path, its port buffer
output13509      BUFx4f_ASAP7_75t_L    F12: tone_out_data[61] missed setup by 0.6 ps at SS, its HB1xp67 port buffer
hold16199        HB2xp67_ASAP7_75t_R   F12: tone_in_data[190] missed setup by 2.7 ps at SS into the hub's skid through an HB4xp67 and an HB3xp67 hold pair, with 45 ps of hold at FF
hold16145        HB2xp67_ASAP7_75t_R   F12: tone_in_data[59] missed setup by 0.6 ps at SS, the same pair, 48 ps of hold at FF
hold16163        HB2xp67_ASAP7_75t_R   F12: tone_in_data[247] missed setup by 0.2 ps at SS, the same pair, 45 ps of hold at FF
hold16143        HB2xp67_ASAP7_75t_R   F12: tone_in_data[199] at 0.0 ps at SS, the same pair, 48 ps of hold at FF
hold16344        HB2xp67_ASAP7_75t_R   F12: tone_in_data[207] at +0.1 ps at SS, among the next ends
hold16203        HB2xp67_ASAP7_75t_R   F12: tone_in_data[61] at +0.2 ps at SS, among the next ends
hold16266        HB2xp67_ASAP7_75t_R   F12: tone_in_data[82] at +0.3 ps at SS, among the next ends
hold16340        HB2xp67_ASAP7_75t_R   F12: tone_in_data[209] at +0.3 ps at SS, among the next ends
hold16324        HB2xp67_ASAP7_75t_R   F12: tone_in_data[161] at +0.4 ps at SS, among the next ends
hold16350        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[201] missed setup by 0.2 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16318        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[27] missed setup by 0.1 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16226        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[31] at +0.0 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16161        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[224] at +0.2 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16354        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[106] at +0.4 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16159        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[219] at +0.4 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16197        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[151] at +0.6 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16246        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[76] at +0.6 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16019        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[146] at +0.7 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16302        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[7] at +0.7 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16183        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[130] at +0.8 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16107        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[198] at +1.0 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16185        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[222] at +1.0 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16260        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[79] at +1.0 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16326        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[215] at +1.1 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold15993        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[53] at +1.1 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16133        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[69] at +1.1 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16274        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[85] at +1.1 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16294        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[137] at +1.2 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold15997        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[244] at +1.3 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16304        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[45] at +1.3 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16332        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[68] at +1.3 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16314        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[155] at +1.4 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
hold16242        HB2xp67_ASAP7_75t_R   F12a: tone_in_data[29] at +1.4 ps at SS into the hub's skid on T20a, through an HB3xp67 and an HB4xp67 hold pair
_073551_         INVx3_ASAP7_75t_L     F12b: tone_out_data[7] missed setup by 2.6 ps at SS on T20b, through an INVx1 at 168 ps slew, a BUFx3 driving 21.8 fF and an HB1xp67 port buffer
output13529      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer10805    BUFx4f_ASAP7_75t_L    F12b: tone_out_subband[3] missed setup by 1.5 ps at SS on T20b, through a BUFx2 driving 12.9 fF and two BUFx3
output13556      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_071103_         INVx3_ASAP7_75t_L     F12b: tone_out_subband[4] at +1.9 ps at SS on T20b, through an INVx1 at 148 ps slew and a BUFx2
rebuffer4872     BUFx4f_ASAP7_75t_L    the same path
