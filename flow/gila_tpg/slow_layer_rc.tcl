# Wire values for the slow-corner repair sessions, sourced after the kit's
# setRC.tcl. They are a least-squares fit of the ss_100C_1v60 extraction of
# sign-off run gila_tpg-signoff-05 against the detailed route of
# gila_tpg-route-16, by length on each layer and cut count, over its 30,256
# signal nets (R2 0.985 for capacitance, 1.000 for resistance). On the 4,530
# nets whose pins spread over 300 um, the extracted capacitance was 1.26
# times the global-route estimate with the kit's values (median, 1.05 to 1.44
# from the 10th to the 90th percentile) and is 1.02 (0.86 to 1.14) with
# these, and the extracted resistance went from 1.65 to 0.97 times the
# estimate. The global route takes shorter nets to gcell centres and makes
# them too long, so their estimated load (wire and pins) is now on the high
# side, with the extracted load at 0.87 of it (median, 0.97 before).

# pF and kohm per um
set_layer_rc -layer met1 -capacitance 2.061e-04 -resistance 1.666e-03
set_layer_rc -layer met2 -capacitance 1.803e-04 -resistance 1.665e-03
set_layer_rc -layer met3 -capacitance 2.470e-04 -resistance 2.316e-04
set_layer_rc -layer met4 -capacitance 2.094e-04 -resistance 2.314e-04
set_layer_rc -layer met5 -capacitance 2.806e-04 -resistance 2.258e-05

# kohm a cut
set_layer_rc -via mcon -resistance 9.400e-03
set_layer_rc -via via -resistance 4.911e-03
set_layer_rc -via via2 -resistance 3.629e-03
set_layer_rc -via via3 -resistance 3.506e-03
set_layer_rc -via via4 -resistance 4.012e-04
