# The scan ports have a constraints file of their own, read here so that 1_synth.sdc holds both.
read_sdc $::env(SCAN_SDC_FILE)
