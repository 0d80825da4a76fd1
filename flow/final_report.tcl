# Before the final report: supply layers and macro power for the drop analysis

# The platform gives M8 and M9 no resistance, and the drop analysis stops on a
# grid that uses them, so they get the extraction rules' figures here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# History macros at the planned 4 mW each
foreach macro [get_cells -filter "ref_name == $::env(HISTORY_MACRO)"] {
  set_pdnsim_inst_power -inst [get_full_name $macro] -power $::env(MACRO_POWER_W)
}
