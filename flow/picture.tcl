# layout as a picture, drawn without the GUI
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -width 1600 -display_option {Nets/* false} -display_option {Instances/* true} $::env(PNG)
