source flow/dxb/spare.tcl
# The legalizer moved the top's spares up to 17.7 um from their sites, in
# rows crowded by the memory channels' buffers, and left a clock buffer 42.8
# um from its nearest cluster with the top's 3 um margin (run r39), so the
# sites are planned 8 um inside the 40 um.
set spare_margin 8.0
