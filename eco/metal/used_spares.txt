# Spares that release 1.4 uses, written by make metal-used-list from the list of
# flow/boucle_mme_metal/metal_eco.tcl
spare_4_and2
spare_4_ao22
spare_4_inv_0
spare_4_nand2_0
