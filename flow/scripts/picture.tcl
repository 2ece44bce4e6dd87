set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
foreach block $::env(BLOCK_LEFS) { read_lef $block }
read_def $::env(LEVEL_OUT)/final.def

save_image -width 800 -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE)
