# The scan ports have constraints files of their own, read here so that 1_synth.sdc holds them.
foreach sdc $::env(SCAN_SDC_FILE) {
  read_sdc $sdc
}
