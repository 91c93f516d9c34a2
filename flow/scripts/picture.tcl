# LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_def $::env(PICTURE_DEF)

# Cells and macros only; the supply wires would cover them.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Layers/* false} $::env(PICTURE)
