# Netlist change of release 1.4 on release 1.3's layout, in spare cells only
# gate NAME CELL PIN=NET ...: a spare of that cell, bound by the ECO stage, with its pins joined to the nets
# move INSTANCE PIN NET: a pin of the start netlist moved to another net
# Start nets: _02686_ !under_limit, _08884_ !(tag_current[3:0] all ones and a step up), _08886_ heavy step
# below -32, _08887_ heavy, _08917_ walk entry above +31, _08920_ !(walk entry below -32), _08938_ !(walk
# entry equal to tag_current), _08958_ next entry below -32, _08961_ !(next entry above +31), _09455_
# !tag_current[0], _09518_ to _09556_ hold_target's data pins, net36915 reread_now.

# Heavy step out of the edge: no room for a reread
gate out_high     sg13g2_nor2_1   A=_08884_ B=u_core.u_dec.tag_current[5] Y=eco_edge_out_high
gate out_any      sg13g2_a21oi_1  A1=eco_edge_out_high A2=u_core.u_dec.tag_current[4] B1=_08886_ Y=eco_edge_inward
gate out_heavy    sg13g2_nor2b_1  A=eco_edge_inward B_N=_08887_ Y=eco_edge_heavy_out
gate room         sg13g2_nor2_1   A=_02686_ B=eco_edge_heavy_out Y=eco_edge_room
gate room_n       sg13g2_inv_1    A=eco_edge_room Y=eco_edge_room_n
move _38049_ A eco_edge_room_n
move _42975_ B eco_edge_room_n
move _48227_ A_N eco_edge_room_n

# Walk entry beyond an edge: skipped
gate keep_inside  sg13g2_nand2_1  A=_08938_ B=_08920_ Y=eco_edge_skip_low
gate skip_n       sg13g2_nor2_1   A=eco_edge_skip_low B=_08917_ Y=eco_edge_skip_n
move _44296_ B eco_edge_skip_n
move _44317_ B_N eco_edge_skip_n

# A failed decode's reread with the entry equal to tag_current and the next one beyond an edge
gate light        sg13g2_nor2b_1  A=_08887_ B_N=net36915 Y=eco_edge_light
gate next_inside  sg13g2_nor2b_1  A=_08958_ B_N=_08961_ Y=eco_edge_next_inside
gate case_equal   sg13g2_nor2_1   A=_08938_ B=eco_edge_next_inside Y=eco_edge_case_equal
gate keep_data    sg13g2_nand2_1  A=eco_edge_case_equal B=eco_edge_light Y=eco_edge_keep_data
gate keep_wide    sg13g2_buf_4    A=eco_edge_keep_data X=eco_edge_keep_wide

# tag_current minus 1 where the next entry lies above +31, else plus 1
gate carry0       sg13g2_xnor2_1  A=u_core.u_dec.tag_current[0] B=_08961_ Y=eco_edge_carry0
gate carry1       sg13g2_xnor2_1  A=u_core.u_dec.tag_current[1] B=_08961_ Y=eco_edge_carry1
gate chain2_n     sg13g2_nand2_1  A=eco_edge_carry0 B=eco_edge_carry1 Y=eco_edge_chain2_n
gate carry2_n     sg13g2_xor2_1   A=u_core.u_dec.tag_current[2] B=_08961_ X=eco_edge_carry2_n
gate chain3       sg13g2_nor2_1   A=eco_edge_chain2_n B=eco_edge_carry2_n Y=eco_edge_chain3
gate carry3       sg13g2_xnor2_1  A=u_core.u_dec.tag_current[3] B=_08961_ Y=eco_edge_carry3
gate chain4_n     sg13g2_nand2_1  A=eco_edge_chain3 B=eco_edge_carry3 Y=eco_edge_chain4_n
gate carry4_n     sg13g2_xor2_1   A=u_core.u_dec.tag_current[4] B=_08961_ X=eco_edge_carry4_n
gate chain5       sg13g2_nor2_1   A=eco_edge_chain4_n B=eco_edge_carry4_n Y=eco_edge_chain5
gate away1        sg13g2_xor2_1   A=u_core.u_dec.tag_current[1] B=eco_edge_carry0 X=eco_edge_away1
gate away2        sg13g2_xnor2_1  A=u_core.u_dec.tag_current[2] B=eco_edge_chain2_n Y=eco_edge_away2
gate away3        sg13g2_xor2_1   A=u_core.u_dec.tag_current[3] B=eco_edge_chain3 X=eco_edge_away3
gate away4        sg13g2_xnor2_1  A=u_core.u_dec.tag_current[4] B=eco_edge_chain4_n Y=eco_edge_away4
gate away5        sg13g2_xor2_1   A=u_core.u_dec.tag_current[5] B=eco_edge_chain5 X=eco_edge_away5

# hold_target takes the step away in place of its data
gate target0      sg13g2_mux2_1   A0=_09455_ A1=_09518_ S=eco_edge_keep_wide X=eco_edge_target0
gate target1      sg13g2_mux2_1   A0=eco_edge_away1 A1=_09530_ S=eco_edge_keep_wide X=eco_edge_target1
gate target2      sg13g2_mux2_1   A0=eco_edge_away2 A1=_09539_ S=eco_edge_keep_wide X=eco_edge_target2
gate target3      sg13g2_mux2_1   A0=eco_edge_away3 A1=_09543_ S=eco_edge_keep_wide X=eco_edge_target3
gate target4      sg13g2_mux2_1   A0=eco_edge_away4 A1=_09551_ S=eco_edge_keep_wide X=eco_edge_target4
gate target5      sg13g2_mux2_1   A0=eco_edge_away5 A1=_09556_ S=eco_edge_keep_wide X=eco_edge_target5
move u_core.u_track.hold_target[0]$_DFFE_PP_ D eco_edge_target0
move u_core.u_track.hold_target[1]$_DFFE_PP_ D eco_edge_target1
move u_core.u_track.hold_target[2]$_DFFE_PP_ D eco_edge_target2
move u_core.u_track.hold_target[3]$_DFFE_PP_ D eco_edge_target3
move u_core.u_track.hold_target[4]$_DFFE_PP_ D eco_edge_target4
move u_core.u_track.hold_target[5]$_DFFE_PP_ D eco_edge_target5
