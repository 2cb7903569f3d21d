# Maps eco/eco1_logic.v onto the kit's LVT cells for eco/eco1.tcl, avoiding the flow's excluded cells
read_liberty -lib build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty -lib build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -lib build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty -lib build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog eco/eco1_logic.v
hierarchy -check
synth -run begin:fine
opt -full
techmap
opt -fast
abc -D 300 -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* -liberty build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -liberty build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
opt_clean -purge
check -assert
stat
write_json build/eco1/eco1_logic.json
write_verilog -noattr build/eco1/eco1_logic.v
