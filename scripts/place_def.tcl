# DEF of a stage's database for the layout picture (IMAGE_STAGE, default 3_place)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db build/flow/results/asap7/sundew_enc/base/$stage.odb
write_def build/flow/reports/asap7/sundew_enc/base/$stage.def
