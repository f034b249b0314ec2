# =============================================================================
# release_1_3.tcl : clearing writes count their own events, on spares
# =============================================================================

# In release 1.2 a counter write forces the next state of every bit to
# zero. In release 1.3 bits 0 to 2 of DROPPED and TRUNCATED take the
# number of events of the write's cycle, and bit 0 of FRAMING and BADOP
# the event (eco/release_1_3.patch). Names are those of the release 1.2
# netlist. flow/metal_eco.tcl reads this list: each line connects a pin to
# a net, and a net named eco_* is new.
#
# DROPPED and TRUNCATED add their events as s + e3 + 2c (sum and carry of
# lanes 0 to 2, and lane 3), so that the events of the write's cycle are
# count0 = s ^ e3, count1 = c ^ p and count2 = c & p, with p = s & e3.
# Their write decodes arrive too late to enter the adders. The write acts
# on the gates that form the next state of bits 0 to 2 instead:
#   - the saturation net becomes saturation | write. It feeds the
#     saturation input of bits 0 and 1, and through its inverter, as
#     ~saturation & ~write, every higher bit, which the write clears
#     anyway. During the write bits 0 to 2 follow their clear inputs alone.
#   - the clear inputs of bits 0 and 1 become ~write | count0 and
#     ~write | count1, and that of bit 2 write & ~count2.
# FRAMING and BADOP add one event and their adders are short: the write
# masks bit 0 where it enters the adder, and bit 0 no longer sees the
# clear. REVISION bit 0 moves to its tie's high output.
#
# Group 11 lies 135 um from the counters, groups 47 and 41 about 200 um,
# and the counts are formed beside the lane sums in groups 23 and 6. A
# wire that leaves a group for the counters is driven by an inverter, a
# buffer or a multiplexer, or by a NAND with a single pin at up to 140 um;
# each write decode feeds one group, and the TRUNCATED write that group 11
# needs is decoded again from its two terms (net3991 & net18313).

# -----------------------------------------------------------------------------
# Spare group 11
# -----------------------------------------------------------------------------

# TRUNCATED saturation or write, onto _05271_'s loads
eco_connect {g_spare[11].u_group.u_a21oi}   A1 net3991
eco_connect {g_spare[11].u_group.u_a21oi}   A2 net18313
eco_connect {g_spare[11].u_group.u_a21oi}   B1 _05271_
eco_connect {g_spare[11].u_group.u_a21oi}   Y  eco_truncated_sat_or_write_n
eco_connect {g_spare[11].u_group.u_inv_0}   A  eco_truncated_sat_or_write_n
eco_connect {g_spare[11].u_group.u_inv_0}   Y  eco_truncated_sat_or_write
eco_connect _27998_ A2 eco_truncated_sat_or_write
eco_connect _27999_ A2 eco_truncated_sat_or_write
eco_connect _28000_ A  eco_truncated_sat_or_write

# BADOP bit 0 masked by the write (write _05127_)
eco_connect {g_spare[11].u_group.u_mux2}    S  _05127_
eco_connect {g_spare[11].u_group.u_mux2}    A0 {u_regs.badop[0]}
eco_connect {g_spare[11].u_group.u_mux2}    X  eco_badop_masked
eco_connect _27117_ C  eco_badop_masked
eco_connect _27844_ B  eco_badop_masked
eco_connect _27856_ A1 eco_badop_masked
eco_connect _27859_ B1 {g_spare[11].u_group.u_tie/LO}

# DROPPED saturation or write, onto the loads of the saturation net
eco_connect _27907_ X eco_dropped_sat
eco_connect {g_spare[11].u_group.u_nor2_1}  A  eco_dropped_sat
eco_connect {g_spare[11].u_group.u_nor2_1}  B  _05185_
eco_connect {g_spare[11].u_group.u_nor2_1}  Y  eco_dropped_sat_or_write_n
eco_connect {g_spare[11].u_group.u_inv_1}   A  eco_dropped_sat_or_write_n
eco_connect {g_spare[11].u_group.u_inv_1}   Y  _05179_

# DROPPED bit 0 and bit 1 clear inputs
eco_connect {g_spare[11].u_group.u_nand2_0} A  _05185_
eco_connect {g_spare[11].u_group.u_nand2_0} B  eco_dropped_count0_n
eco_connect {g_spare[11].u_group.u_nand2_0} Y  eco_dropped_clear0_n
eco_connect _27909_ B1 eco_dropped_clear0_n

eco_connect {g_spare[11].u_group.u_nand2_1} A  _05185_
eco_connect {g_spare[11].u_group.u_nand2_1} B  eco_dropped_count1_n
eco_connect {g_spare[11].u_group.u_nand2_1} Y  eco_dropped_clear1_n
eco_connect _27910_ B1 eco_dropped_clear1_n

# DROPPED bit 2 clear input
eco_connect {g_spare[11].u_group.u_xnor2}   A  _05185_
eco_connect {g_spare[11].u_group.u_xnor2}   Y  eco_dropped_write_n
eco_connect {g_spare[11].u_group.u_nor2_0}  A  eco_dropped_write_n
eco_connect {g_spare[11].u_group.u_nor2_0}  B  eco_dropped_count2
eco_connect {g_spare[11].u_group.u_nor2_0}  Y  eco_dropped_clear2_local
eco_connect {g_spare[11].u_group.u_buf}     A  eco_dropped_clear2_local
eco_connect {g_spare[11].u_group.u_buf}     X  eco_dropped_clear2
eco_connect _27914_ B1 eco_dropped_clear2

# -----------------------------------------------------------------------------
# Spare group 47: FRAMING bit 0 masked by the write (write _05222_)
# -----------------------------------------------------------------------------

eco_connect {g_spare[47].u_group.u_nand2_1} A  {u_regs.framing[0]}
eco_connect {g_spare[47].u_group.u_nand2_1} Y  eco_framing_bit0_n
eco_connect {g_spare[47].u_group.u_nor2_0}  A  eco_framing_bit0_n
eco_connect {g_spare[47].u_group.u_nor2_0}  B  _05222_
eco_connect {g_spare[47].u_group.u_nor2_0}  Y  eco_framing_mask
eco_connect {g_spare[47].u_group.u_buf}     A  eco_framing_mask
eco_connect {g_spare[47].u_group.u_buf}     X  eco_framing_masked
eco_connect _25592_ A  eco_framing_masked
eco_connect _27948_ A1 eco_framing_masked
eco_connect _27951_ B1 {g_spare[47].u_group.u_tie/LO}

# -----------------------------------------------------------------------------
# Spare group 23: DROPPED counts
# -----------------------------------------------------------------------------

# s net14001, e3 net1480, c net4115. As s & e3 = s & ~(s ^ e3), e3
# feeds the XNOR alone.
eco_connect {g_spare[23].u_group.u_xnor2}   A  net14001
eco_connect {g_spare[23].u_group.u_xnor2}   B  net1480
eco_connect {g_spare[23].u_group.u_xnor2}   Y  eco_dropped_count0_local_n
eco_connect {g_spare[23].u_group.u_nand2_1} A  net14001
eco_connect {g_spare[23].u_group.u_nand2_1} B  eco_dropped_count0_local_n
eco_connect {g_spare[23].u_group.u_nand2_1} Y  eco_dropped_pair_n
eco_connect {g_spare[23].u_group.u_nor2_0}  A  eco_dropped_pair_n
eco_connect {g_spare[23].u_group.u_nor2_0}  Y  eco_dropped_pair

eco_connect {g_spare[23].u_group.u_mux2}    S  net4115
eco_connect {g_spare[23].u_group.u_mux2}    A0 eco_dropped_pair_n
eco_connect {g_spare[23].u_group.u_mux2}    A1 eco_dropped_pair
eco_connect {g_spare[23].u_group.u_mux2}    X  eco_dropped_count1_local_n
eco_connect {g_spare[23].u_group.u_buf}     A  eco_dropped_count1_local_n
eco_connect {g_spare[23].u_group.u_buf}     X  eco_dropped_count1_n

eco_connect {g_spare[23].u_group.u_a21oi}   A1 net4115
eco_connect {g_spare[23].u_group.u_a21oi}   A2 eco_dropped_pair
eco_connect {g_spare[23].u_group.u_a21oi}   Y  eco_dropped_count2_local_n
eco_connect {g_spare[23].u_group.u_inv_0}   A  eco_dropped_count2_local_n
eco_connect {g_spare[23].u_group.u_inv_0}   Y  eco_dropped_count2

eco_connect {g_spare[23].u_group.u_nor2_1}  A  eco_dropped_count0_local_n
eco_connect {g_spare[23].u_group.u_nor2_1}  Y  eco_dropped_count0_local
eco_connect {g_spare[23].u_group.u_inv_1}   A  eco_dropped_count0_local
eco_connect {g_spare[23].u_group.u_inv_1}   Y  eco_dropped_count0_n

# -----------------------------------------------------------------------------
# Spare group 41: TRUNCATED clear inputs (write _05277_)
# -----------------------------------------------------------------------------

eco_connect {g_spare[41].u_group.u_nand2_0} A  _05277_
eco_connect {g_spare[41].u_group.u_nand2_0} B  eco_truncated_count0_n
eco_connect {g_spare[41].u_group.u_nand2_0} Y  eco_truncated_clear0_local
eco_connect {g_spare[41].u_group.u_buf}     A  eco_truncated_clear0_local
eco_connect {g_spare[41].u_group.u_buf}     X  eco_truncated_clear0_n
eco_connect _27998_ B1 eco_truncated_clear0_n

eco_connect {g_spare[41].u_group.u_mux2}    S  _05277_
eco_connect {g_spare[41].u_group.u_mux2}    A1 eco_truncated_count1_n
eco_connect {g_spare[41].u_group.u_mux2}    X  eco_truncated_clear1_local
eco_connect {g_spare[41].u_group.u_inv_0}   A  eco_truncated_clear1_local
eco_connect {g_spare[41].u_group.u_inv_0}   Y  eco_truncated_clear1_n
eco_connect _27999_ B1 eco_truncated_clear1_n

eco_connect {g_spare[41].u_group.u_nand2_1} A  _05277_
eco_connect {g_spare[41].u_group.u_nand2_1} B  eco_truncated_count2_n
eco_connect {g_spare[41].u_group.u_nand2_1} Y  eco_truncated_clear2_local_n
eco_connect {g_spare[41].u_group.u_inv_1}   A  eco_truncated_clear2_local_n
eco_connect {g_spare[41].u_group.u_inv_1}   Y  eco_truncated_clear2
eco_connect _28003_ B1 eco_truncated_clear2

# -----------------------------------------------------------------------------
# Spare group 6: TRUNCATED counts
# -----------------------------------------------------------------------------

# s from its complement net4132, e3 net1651, c net17541
eco_connect {g_spare[6].u_group.u_nor2_1}   A  net4132
eco_connect {g_spare[6].u_group.u_nor2_1}   Y  eco_truncated_sum
eco_connect {g_spare[6].u_group.u_xnor2}    A  eco_truncated_sum
eco_connect {g_spare[6].u_group.u_xnor2}    B  net1651
eco_connect {g_spare[6].u_group.u_xnor2}    Y  eco_truncated_count0_local_n
eco_connect {g_spare[6].u_group.u_buf}      A  eco_truncated_count0_local_n
eco_connect {g_spare[6].u_group.u_buf}      X  eco_truncated_count0_n

eco_connect {g_spare[6].u_group.u_nand2_0}  A  eco_truncated_sum
eco_connect {g_spare[6].u_group.u_nand2_0}  B  net1651
eco_connect {g_spare[6].u_group.u_nand2_0}  Y  eco_truncated_pair_n
eco_connect {g_spare[6].u_group.u_nand2_1}  A  eco_truncated_pair_n
eco_connect {g_spare[6].u_group.u_nand2_1}  Y  eco_truncated_pair
eco_connect {g_spare[6].u_group.u_mux2}     S  net17541
eco_connect {g_spare[6].u_group.u_mux2}     A0 eco_truncated_pair
eco_connect {g_spare[6].u_group.u_mux2}     A1 eco_truncated_pair_n
eco_connect {g_spare[6].u_group.u_mux2}     X  eco_truncated_count1
eco_connect {g_spare[6].u_group.u_inv_0}    A  eco_truncated_count1
eco_connect {g_spare[6].u_group.u_inv_0}    Y  eco_truncated_count1_n

eco_connect {g_spare[6].u_group.u_a21oi}    A1 net17541
eco_connect {g_spare[6].u_group.u_a21oi}    A2 eco_truncated_pair
eco_connect {g_spare[6].u_group.u_a21oi}    Y  eco_truncated_count2_local_n
eco_connect {g_spare[6].u_group.u_nor2_0}   A  eco_truncated_count2_local_n
eco_connect {g_spare[6].u_group.u_nor2_0}   Y  eco_truncated_count2_local
eco_connect {g_spare[6].u_group.u_inv_1}    A  eco_truncated_count2_local
eco_connect {g_spare[6].u_group.u_inv_1}    Y  eco_truncated_count2_n

# -----------------------------------------------------------------------------
# REVISION 0x0103
# -----------------------------------------------------------------------------

# Bit 0 is set by swapping its tie's two outputs, so that the bit's net
# keeps its name and its load on the read multiplexer
eco_connect {u_regs.u_revision.g_bit[0].u_tie} HI {u_regs.revision[0]}
eco_connect {u_regs.u_revision.g_bit[0].u_tie} LO _01144_
