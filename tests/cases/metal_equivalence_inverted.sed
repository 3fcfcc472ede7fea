# The NAND that drives ERR_STICKY bit 4 on the read path becomes an AND of the same flavour
s/^\( *\)NAND2x1_ASAP7_75t_\([A-Z]*\) spare_16_nand2_0 /\1AND2x2_ASAP7_75t_\2 spare_16_nand2_0 /
