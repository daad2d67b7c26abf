# Netlist change of release 1.4.1 on release 1.3's layout, in spare cells only: the walk at the saturation
# edges, then the SDR turn-round of the NAND bus engine
# gate NAME CELL PIN=NET ...: a spare of that cell, bound by the ECO stage, with its pins joined to the nets
# move INSTANCE PIN NET: a pin of the start netlist moved to another net
# Start nets: _02686_ !under_limit, _08877_ !step_down, _08887_ heavy, _08917_ walk entry above +31,
# _08920_ !(walk entry below -32), _08938_ !(walk entry equal to tag_current), _08939_ the next entry's
# select (!heavy and the skip), _08958_ next entry below -32, _08961_ !(next entry above +31).

# A decode that did not fail at +31 stepping up or at -32 stepping down: no room for a reread
# The offset's terms come from tag_current, which settles early, the step's direction chooses one last,
# and the failed flag, whose register already drives six loads, is taken once after that. A good decode
# has no reread and a FINAL kind with or without room, so the term needs no heavy.
gate low_ones_n   sg13g2_nand2_1  A=u_core.u_dec.tag_current[0] B=u_core.u_dec.tag_current[1] Y=eco_edge_low_ones_n
gate mid_ones_n   sg13g2_nand2_1  A=u_core.u_dec.tag_current[2] B=u_core.u_dec.tag_current[3] Y=eco_edge_mid_ones_n
gate ones4        sg13g2_nor2_1   A=eco_edge_low_ones_n B=eco_edge_mid_ones_n Y=eco_edge_ones4
gate ones5_n      sg13g2_nand2_1  A=eco_edge_ones4 B=u_core.u_dec.tag_current[4] Y=eco_edge_ones5_n
gate at_top       sg13g2_nor2_1   A=eco_edge_ones5_n B=u_core.u_dec.tag_current[5] Y=eco_edge_at_top
gate low_zeros    sg13g2_nor2_1   A=u_core.u_dec.tag_current[0] B=u_core.u_dec.tag_current[1] Y=eco_edge_low_zeros
gate mid_zeros    sg13g2_nor2_1   A=u_core.u_dec.tag_current[2] B=u_core.u_dec.tag_current[3] Y=eco_edge_mid_zeros
gate zeros4_n     sg13g2_nand2_1  A=eco_edge_low_zeros B=eco_edge_mid_zeros Y=eco_edge_zeros4_n
gate sign_only    sg13g2_nor2b_1  A=u_core.u_dec.tag_current[4] B_N=u_core.u_dec.tag_current[5] Y=eco_edge_sign_only
gate at_bottom    sg13g2_nor2b_1  A=eco_edge_zeros4_n B_N=eco_edge_sign_only Y=eco_edge_at_bottom
gate at_edge      sg13g2_mux2_1   A0=eco_edge_at_bottom A1=eco_edge_at_top S=_08877_ X=eco_edge_at_edge
gate edge_ok      sg13g2_nor2b_1  A=u_core.u_chien.failed B_N=eco_edge_at_edge Y=eco_edge_edge_ok
gate room         sg13g2_nor2_1   A=_02686_ B=eco_edge_edge_ok Y=eco_edge_room
gate room_n       sg13g2_inv_1    A=eco_edge_room Y=eco_edge_room_n
move _38049_ A eco_edge_room_n
move _42975_ B eco_edge_room_n
move _48227_ A_N eco_edge_room_n

# Walk entry beyond an edge: skipped
gate keep_inside  sg13g2_nand2_1  A=_08938_ B=_08920_ Y=eco_edge_skip_low
gate skip_n       sg13g2_nor2_1   A=eco_edge_skip_low B=_08917_ Y=eco_edge_skip_n
move _44296_ B eco_edge_skip_n
move _44317_ B_N eco_edge_skip_n

# A failed decode whose entry equals tag_current and whose next entry lies beyond an edge takes the
# heavy step's offset, with the step turned away from that edge
# The heavy branch of hold_target's data already adds or takes one from tag_current and saturates. For a
# failed decode its direction follows the next entry's edge, and the branch is chosen in place of the
# next entry. The next entry's select reaches hold_target alone once decide_walk takes its own copy, so
# decide_walk still counts the skip, and the direction register takes no step from a failed decode.
gate next_inside  sg13g2_nor2b_1  A=_08958_ B_N=_08961_ Y=eco_edge_next_inside
gate step_up      sg13g2_mux2_1   A0=_08877_ A1=_08961_ S=u_core.u_chien.failed X=eco_edge_step_up
move _44235_ C eco_edge_step_up
move _44240_ A eco_edge_step_up
move _44880_ A eco_edge_step_up
gate light        sg13g2_inv_1    A=_08887_ Y=eco_edge_light
gate step_away    sg13g2_o21ai_1  A1=_08938_ A2=eco_edge_next_inside B1=eco_edge_light Y=eco_edge_step_away
move _44316_ A2 eco_edge_step_away
move _44323_ B1 eco_edge_step_away
move _44325_ A2 eco_edge_step_away
move _44296_ A eco_edge_step_away
gate walk_next    sg13g2_nor2_1   A=_08887_ B=eco_edge_skip_n Y=eco_edge_walk_next
move _46551_ A2 eco_edge_walk_next

# SDR turn-round: at the end of an SDR data output the bus engine goes to its wait state with the count at 7
# instead of going idle. The end is state E_SDR_READ (6), sub 5 to 7 and count 0; the start netlist goes to
# E_IDLE (0) and keeps the count (0) there, so each of state[2:0] and count[2:0] takes its old next value
# or 1, and count[9:3] keep theirs. Start nets: _02810_ state is E_SDR_READ, _12810_ !(sub is 5 to 7),
# _03149_ count is 0; _13246_, _13252_ and _13255_ the next state[0], [1] and [2]; _34669_, _34677_ and
# _34682_ the next count[0], [1] and [2]. Each mux takes the end signal on its select and its 1 input,
# which two 4x buffers drive, six pins each, so that no net has more than 8 loads and the end signal
# reaches the six muxes in their islands with sharp edges.
gate sdr_read_end_n sg13g2_nand2_1  A=_02810_ B=_03149_ Y=eco_edge_sdr_read_end_n
gate sdr_read_end   sg13g2_nor2_1   A=eco_edge_sdr_read_end_n B=_12810_ Y=eco_edge_sdr_read_end
gate sdr_select     sg13g2_buf_4    A=eco_edge_sdr_read_end X=eco_edge_sdr_select
gate sdr_one        sg13g2_buf_4    A=eco_edge_sdr_read_end X=eco_edge_sdr_one
gate sdr_state0     sg13g2_mux2_1   A0=_13246_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_state0
gate sdr_state1     sg13g2_mux2_1   A0=_13252_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_state1
gate sdr_state2     sg13g2_mux2_1   A0=_13255_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_state2
gate sdr_count0     sg13g2_mux2_1   A0=_34669_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_count0
gate sdr_count1     sg13g2_mux2_1   A0=_34677_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_count1
gate sdr_count2     sg13g2_mux2_1   A0=_34682_ A1=eco_edge_sdr_one S=eco_edge_sdr_select X=eco_edge_sdr_count2
move u_core.u_seq.u_bus.state[0]$_DFFE_PN0P_ D eco_edge_sdr_state0
move u_core.u_seq.u_bus.state[1]$_DFFE_PN0P_ D eco_edge_sdr_state1
move u_core.u_seq.u_bus.state[2]$_DFFE_PN0P_ D eco_edge_sdr_state2
move u_core.u_seq.u_bus.count[0]$_DFFE_PN0P_ D eco_edge_sdr_count0
move u_core.u_seq.u_bus.count[1]$_DFFE_PN0P_ D eco_edge_sdr_count1
move u_core.u_seq.u_bus.count[2]$_DFFE_PN0P_ D eco_edge_sdr_count2
