# Registers whose next state changes in ECO 1, against release 1.0 (eco/compare_registers.py).
# Taken from the comparison of the two synthesized netlists, with a reason for each.
# kind    register                                                     reason
changed  u_control/u_csr/core_data[0]$_DFFE_PP_                       ID reads 0x53450002
changed  u_control/u_csr/core_data[1]$_DFFE_PP_                       ID reads 0x53450002
changed  u_header_build/fields_q[323]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[324]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[325]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[326]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[327]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[328]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[329]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[330]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[331]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[332]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[333]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[334]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[335]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[336]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[337]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/fields_q[338]$_DFF_P_                         field sum reads the identification copy
changed  u_header_build/header[102]$_DFF_P_                           bit 6 of lane 12 can carry DF
changed  u_header_build/header[118]$_DFF_P_                           bit 6 of lane 14 can carry DF
changed  u_header_build/header[134]$_DFF_P_                           bit 6 of lane 16 can carry DF
changed  u_header_build/header[150]$_DFF_P_                           bit 6 of lane 18 can carry DF
changed  u_header_build/header[166]$_DFF_P_                           bit 6 of lane 20 can carry DF
changed  u_header_build/header[182]$_DFF_P_                           bit 6 of lane 22 can carry DF
changed  u_header_build/header[198]$_DFF_P_                           bit 6 of lane 24 can carry DF
changed  u_header_build/header[214]$_DFF_P_                           bit 6 of lane 26 can carry DF
changed  u_header_build/header[22]$_DFF_P_                            bit 6 of lane 2 can carry DF
changed  u_header_build/header[230]$_DFF_P_                           bit 6 of lane 28 can carry DF
changed  u_header_build/header[246]$_DFF_P_                           bit 6 of lane 30 can carry DF
changed  u_header_build/header[262]$_DFF_P_                           bit 6 of lane 32 can carry DF
changed  u_header_build/header[278]$_DFF_P_                           bit 6 of lane 34 can carry DF
changed  u_header_build/header[294]$_DFF_P_                           bit 6 of lane 36 can carry DF
changed  u_header_build/header[310]$_DFF_P_                           bit 6 of lane 38 can carry DF
changed  u_header_build/header[326]$_DFF_P_                           bit 6 of lane 40 can carry DF
changed  u_header_build/header[342]$_DFF_P_                           bit 6 of lane 42 can carry DF
changed  u_header_build/header[358]$_DFF_P_                           bit 6 of lane 44 can carry DF
changed  u_header_build/header[374]$_DFF_P_                           bit 6 of lane 46 can carry DF
changed  u_header_build/header[38]$_DFF_P_                            bit 6 of lane 4 can carry DF
changed  u_header_build/header[390]$_DFF_P_                           bit 6 of lane 48 can carry DF
changed  u_header_build/header[406]$_DFF_P_                           bit 6 of lane 50 can carry DF
changed  u_header_build/header[422]$_DFF_P_                           bit 6 of lane 52 can carry DF
changed  u_header_build/header[438]$_DFF_P_                           bit 6 of lane 54 can carry DF
changed  u_header_build/header[454]$_DFF_P_                           bit 6 of lane 56 can carry DF
changed  u_header_build/header[470]$_DFF_P_                           bit 6 of lane 58 can carry DF
changed  u_header_build/header[486]$_DFF_P_                           bit 6 of lane 60 can carry DF
changed  u_header_build/header[502]$_DFF_P_                           bit 6 of lane 62 can carry DF
changed  u_header_build/header[54]$_DFF_P_                            bit 6 of lane 6 can carry DF
changed  u_header_build/header[6]$_DFF_P_                             bit 6 of lane 0 can carry DF
changed  u_header_build/header[70]$_DFF_P_                            bit 6 of lane 8 can carry DF
changed  u_header_build/header[86]$_DFF_P_                            bit 6 of lane 10 can carry DF
new      g_queue[0].u_skid_queue/g_entry[0].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[0].u_skid_queue/g_entry[1].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[0].u_skid_queue/g_entry[2].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[0].u_skid_queue/g_entry[3].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[0].u_skid_queue/g_entry[4].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[1].u_skid_queue/g_entry[0].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[1].u_skid_queue/g_entry[1].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[1].u_skid_queue/g_entry[2].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[1].u_skid_queue/g_entry[3].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[1].u_skid_queue/g_entry[4].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[2].u_skid_queue/g_entry[0].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[2].u_skid_queue/g_entry[1].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[2].u_skid_queue/g_entry[2].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[2].u_skid_queue/g_entry[3].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[2].u_skid_queue/g_entry[4].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[3].u_skid_queue/g_entry[0].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[3].u_skid_queue/g_entry[1].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[3].u_skid_queue/g_entry[2].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[3].u_skid_queue/g_entry[3].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      g_queue[3].u_skid_queue/g_entry[4].entry_plan[175]$_DFF_P_   DF in the packet plan of each queue entry, most significant end
new      u_header_build/fields_q[279]$_SDFF_PP0_                      flags byte bit 6 (DF) in the header-read register, constant 0 in 1.0
new      u_plan/set_df$_DFFE_PP_                                      SET_DF of the looked-up tunnel, entry cycle
new      u_scheduler/g_subport[0].u_engine/kept_q[96]$_DFFE_PP_       DF in the frame engine's packet copy, most significant end
new      u_scheduler/g_subport[1].u_engine/kept_q[96]$_DFFE_PP_       DF in the frame engine's packet copy, most significant end
new      u_scheduler/g_subport[2].u_engine/kept_q[96]$_DFFE_PP_       DF in the frame engine's packet copy, most significant end
new      u_scheduler/g_subport[3].u_engine/kept_q[96]$_DFFE_PP_       DF in the frame engine's packet copy, most significant end
new      u_scheduler/ident_check[0]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[10]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[11]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[12]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[13]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[14]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[15]$_DFF_P_                          identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[1]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[2]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[3]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[4]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[5]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[6]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[7]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[8]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/ident_check[9]$_DFF_P_                           identification with DF's checksum share, issue stage
new      u_scheduler/issue_fields_q[129]$_DFF_P_                      DF in the issue register, right below valid
