# 16 chains of two flops, and seven hold buffers on their links: alone, two in a row, after the lockup latch and between a buffer and an inverter pair
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
COMPONENTS 47 ;
    - core_clock_buffer BUFx4_ASAP7_75t_R ;
    - scan_en_buffer BUFx2_ASAP7_75t_R ;
    - chain0_first SDFHx1_ASAP7_75t_R ;
    - hold1 HB1xp67_ASAP7_75t_R ;
    - chain0_second SDFHx1_ASAP7_75t_R ;
    - hold2 HB2xp67_ASAP7_75t_L ;
    - chain1_first SDFHx1_ASAP7_75t_R ;
    - chain1_second SDFHx1_ASAP7_75t_R ;
    - chain2_first SDFHx1_ASAP7_75t_R ;
    - chain2_second SDFHx1_ASAP7_75t_R ;
    - hold3 HB3xp67_ASAP7_75t_SL ;
    - chain3_first SDFHx1_ASAP7_75t_R ;
    - scan_buffer_3 BUFx2_ASAP7_75t_R ;
    - hold4 HB4xp67_ASAP7_75t_R ;
    - scan_inverter_3a INVx1_ASAP7_75t_R ;
    - scan_inverter_3b INVx1_ASAP7_75t_R ;
    - chain3_second SDFHx1_ASAP7_75t_R ;
    - chain4_first SDFHx1_ASAP7_75t_R ;
    - hold5 HB1xp67_ASAP7_75t_SL ;
    - hold6 HB2xp67_ASAP7_75t_R ;
    - chain4_second SDFHx1_ASAP7_75t_R ;
    - chain5_first SDFHx1_ASAP7_75t_R ;
    - chain5_second SDFHx1_ASAP7_75t_R ;
    - chain6_first SDFHx1_ASAP7_75t_R ;
    - chain6_second SDFHx1_ASAP7_75t_R ;
    - chain7_first SDFHx1_ASAP7_75t_R ;
    - chain7_second SDFHx1_ASAP7_75t_R ;
    - chain8_first SDFHx1_ASAP7_75t_R ;
    - chain8_second SDFHx1_ASAP7_75t_R ;
    - chain9_first SDFHx1_ASAP7_75t_R ;
    - chain9_second SDFHx1_ASAP7_75t_R ;
    - chain10_first SDFHx1_ASAP7_75t_R ;
    - chain10_second SDFHx1_ASAP7_75t_R ;
    - chain11_first SDFHx1_ASAP7_75t_R ;
    - chain11_second SDFHx1_ASAP7_75t_R ;
    - chain12_first SDFHx1_ASAP7_75t_R ;
    - chain12_second SDFHx1_ASAP7_75t_R ;
    - chain13_first SDFHx1_ASAP7_75t_R ;
    - chain13_second SDFHx1_ASAP7_75t_R ;
    - chain14_first SDFHx1_ASAP7_75t_R ;
    - chain14_second SDFHx1_ASAP7_75t_R ;
    - chain15_fab SDFHx1_ASAP7_75t_R ;
    - scan_lockup_15 DLLx1_ASAP7_75t_R ;
    - hold7 HB1xp67_ASAP7_75t_L ;
    - chain15_core SDFHx1_ASAP7_75t_R ;
    - reset_sync.stage_one DFFHQNx1_ASAP7_75t_R ;
    - reset_sync.stage_two DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 35 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 65 ;
    - core_clk ( PIN core_clk ) ( core_clock_buffer A ) ;
    - fab_clk ( PIN fab_clk ) ( chain15_fab CLK ) ( scan_lockup_15 CLK ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
    - se ( scan_en_buffer Y ) ( chain0_first SE ) ( chain0_second SE ) ( chain1_first SE ) ( chain1_second SE ) ( chain2_first SE ) ( chain2_second SE ) ( chain3_first SE ) ( chain3_second SE ) ( chain4_first SE ) ( chain4_second SE ) ( chain5_first SE ) ( chain5_second SE ) ( chain6_first SE ) ( chain6_second SE ) ( chain7_first SE ) ( chain7_second SE ) ( chain8_first SE ) ( chain8_second SE ) ( chain9_first SE ) ( chain9_second SE ) ( chain10_first SE ) ( chain10_second SE ) ( chain11_first SE ) ( chain11_second SE ) ( chain12_first SE ) ( chain12_second SE ) ( chain13_first SE ) ( chain13_second SE ) ( chain14_first SE ) ( chain14_second SE ) ( chain15_fab SE ) ( chain15_core SE ) ;
    - core_clock ( core_clock_buffer Y ) ( chain0_first CLK ) ( chain0_second CLK ) ( chain1_first CLK ) ( chain1_second CLK ) ( chain2_first CLK ) ( chain2_second CLK ) ( chain3_first CLK ) ( chain3_second CLK ) ( chain4_first CLK ) ( chain4_second CLK ) ( chain5_first CLK ) ( chain5_second CLK ) ( chain6_first CLK ) ( chain6_second CLK ) ( chain7_first CLK ) ( chain7_second CLK ) ( chain8_first CLK ) ( chain8_second CLK ) ( chain9_first CLK ) ( chain9_second CLK ) ( chain10_first CLK ) ( chain10_second CLK ) ( chain11_first CLK ) ( chain11_second CLK ) ( chain12_first CLK ) ( chain12_second CLK ) ( chain13_first CLK ) ( chain13_second CLK ) ( chain14_first CLK ) ( chain14_second CLK ) ( chain15_core CLK ) ( reset_sync.stage_one CLK ) ( reset_sync.stage_two CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SI ) ;
    - chain0_first_qn ( chain0_first QN ) ( hold1 A ) ;
    - hold1_y ( hold1 Y ) ( chain0_second SI ) ;
    - chain0_second_qn ( chain0_second QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( hold2 A ) ;
    - hold2_y ( hold2 Y ) ( chain1_first SI ) ;
    - chain1_first_qn ( chain1_first QN ) ( chain1_second SI ) ;
    - chain1_second_qn ( chain1_second QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SI ) ;
    - chain2_first_qn ( chain2_first QN ) ( chain2_second SI ) ;
    - chain2_second_qn ( chain2_second QN ) ( hold3 A ) ;
    - hold3_y ( hold3 Y ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SI ) ;
    - chain3_first_qn ( chain3_first QN ) ( scan_buffer_3 A ) ;
    - scan_buffer_3_y ( scan_buffer_3 Y ) ( hold4 A ) ;
    - hold4_y ( hold4 Y ) ( scan_inverter_3a A ) ;
    - scan_inverter_3a_y ( scan_inverter_3a Y ) ( scan_inverter_3b A ) ;
    - scan_inverter_3b_y ( scan_inverter_3b Y ) ( chain3_second SI ) ;
    - chain3_second_qn ( chain3_second QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_first SI ) ;
    - chain4_first_qn ( chain4_first QN ) ( hold5 A ) ;
    - hold5_y ( hold5 Y ) ( hold6 A ) ;
    - hold6_y ( hold6 Y ) ( chain4_second SI ) ;
    - chain4_second_qn ( chain4_second QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_first SI ) ;
    - chain5_first_qn ( chain5_first QN ) ( chain5_second SI ) ;
    - chain5_second_qn ( chain5_second QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_first SI ) ;
    - chain6_first_qn ( chain6_first QN ) ( chain6_second SI ) ;
    - chain6_second_qn ( chain6_second QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_first SI ) ;
    - chain7_first_qn ( chain7_first QN ) ( chain7_second SI ) ;
    - chain7_second_qn ( chain7_second QN ) ( PIN scan_out[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_first SI ) ;
    - chain8_first_qn ( chain8_first QN ) ( chain8_second SI ) ;
    - chain8_second_qn ( chain8_second QN ) ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_first SI ) ;
    - chain9_first_qn ( chain9_first QN ) ( chain9_second SI ) ;
    - chain9_second_qn ( chain9_second QN ) ( PIN scan_out[9] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_first SI ) ;
    - chain10_first_qn ( chain10_first QN ) ( chain10_second SI ) ;
    - chain10_second_qn ( chain10_second QN ) ( PIN scan_out[10] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_first SI ) ;
    - chain11_first_qn ( chain11_first QN ) ( chain11_second SI ) ;
    - chain11_second_qn ( chain11_second QN ) ( PIN scan_out[11] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_first SI ) ;
    - chain12_first_qn ( chain12_first QN ) ( chain12_second SI ) ;
    - chain12_second_qn ( chain12_second QN ) ( PIN scan_out[12] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_first SI ) ;
    - chain13_first_qn ( chain13_first QN ) ( chain13_second SI ) ;
    - chain13_second_qn ( chain13_second QN ) ( PIN scan_out[13] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_first SI ) ;
    - chain14_first_qn ( chain14_first QN ) ( chain14_second SI ) ;
    - chain14_second_qn ( chain14_second QN ) ( PIN scan_out[14] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_fab SI ) ;
    - chain15_fab_qn ( chain15_fab QN ) ( scan_lockup_15 D ) ;
    - scan_lockup_15_q ( scan_lockup_15 Q ) ( hold7 A ) ;
    - hold7_y ( hold7 Y ) ( chain15_core SI ) ;
    - chain15_core_qn ( chain15_core QN ) ( PIN scan_out[15] ) ;
    - reset_sync_one_qn ( reset_sync.stage_one QN ) ( reset_sync.stage_two D ) ;
END NETS
END DESIGN
