# The NAND that drives ERR_STICKY bit 4 on the read path becomes an AND
s/^\( *\)NAND2x1_ASAP7_75t_L spare_16_nand2_0 /\1AND2x2_ASAP7_75t_L spare_16_nand2_0 /
