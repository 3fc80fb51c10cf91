# Setup repair at placement, ahead of detailed placement
# Hold waits for the clock tree. The margin keeps in hand what global routing takes from the estimate.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(RDO_SETUP_MARGIN) -repair_tns 100 -verbose
