read_sdc $sdc_dir/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
