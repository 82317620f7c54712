# Scan chain left open at a spare

# Take spare_g09_sdff_0's scan input off its chain, which the scan shift check must find
eco_disconnect spare_g09_sdff_0 SI
