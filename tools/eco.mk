# $(call synthesize_eco,log)
synthesize_eco = gatesyn tools/synth_eco.tcl > $(1) 2>&1
