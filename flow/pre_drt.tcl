# DECAP
# Decap cells fill the free row space before detailed routing, which then routes around them cleanly. They give the
# core the Activ and GatPoly that the plain filler cells lack. Gaps narrower than a decap stay free for the antenna
# diodes of the last routing passes.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
check_placement
