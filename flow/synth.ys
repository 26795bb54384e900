synth_ecp5 -nowidelut -top mfib_top
stat
