# ----------------------------------------------------------------------------
# t22c-eco.txt  Routed ECO list of top T22c
# ----------------------------------------------------------------------------

# Each line gives an instance the cell named, and the wires of its nets are
# routed again. The sign-off timer's slews were tried on each change first.
#
# instance       cell                  reason
_093580_         INVx3_ASAP7_75t_L     F14: tone_out_data[171] missed setup by 9.5 ps at SS through an INVx1 at 155 ps slew, a BUFx2 driving 21.6 fF and an HB1xp67 port buffer, with 88 ps of hold at FF
rebuffer35339    BUFx6f_ASAP7_75t_L    the same path
output13589      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer6815     BUFx6f_ASAP7_75t_L    F14: tone_out_data[165] missed setup by 8.4 ps at SS through a BUFx2 driving 26.6 fF at 177 ps slew and an HB1xp67 port buffer, with 82 ps of hold at FF
output13582      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_093748_         INVx3_ASAP7_75t_L     F14: tone_out_data[251] missed setup by 0.1 ps at SS through an INVx1 at 104 ps slew, a BUFx2 and an HB1xp67 port buffer, with 75 ps of hold at FF
rebuffer6911     BUFx4f_ASAP7_75t_L    the same path
output13678      BUFx4f_ASAP7_75t_L    the same path, its port buffer
rebuffer6857     BUFx4f_ASAP7_75t_L    F14: tone_out_data[202] within 6 ps at SS through a BUFx2 driving 18.5 fF and an HB1xp67 port buffer, with 78 ps of hold at FF
output13624      BUFx4f_ASAP7_75t_L    the same path, its port buffer
_115057_         AO32x2_ASAP7_75t_L    F14a: u_hub.skid_tail missed setup by 0.5 ps at SS from tone_in_valid, with 37 ps of hold at FF
hold39181        BUFx2_ASAP7_75t_L     the same path, its hold buffer in the low threshold
rebuffer12755    BUFx12f_ASAP7_75t_L   F14a: u_collector.output_valid missed setup by 0.2 ps at SS from tone_out_ready through a BUFx5 driving 23 loads (30.3 fF, 86 ps slew), with 44 ps of hold at FF
clkbuf_2_4__f__027309_ BUFx8_ASAP7_75t_R  S54: the collector's gated clock net drove 28 loads from a BUFx4, 25 of them output port registers moved onto it at 65 ps of clock slew at TT (limit 60), and 65 port registers below it arrived up to 45.9 ps after the mean at SS (limit 41.65)
rebuffer10230    BUFx12f_ASAP7_75t_L   the same registers, now clocked up to 22 ps earlier, from tone_out_ready through a BUFx4 driving 46 loads (-14.1 ps at SS), with 58 ps of hold at FF
hold39159        BUFx2_ASAP7_75t_L     the same paths, the hold buffer on tone_out_ready (-1.6 ps at SS on tone_out_data[243]), with 52 ps of hold at FF
