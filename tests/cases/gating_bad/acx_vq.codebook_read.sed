# the codebook banks read only while a search runs, so their read registers miss host and BIST reads
s/\.ren      (bank_ren\[l\]),/.ren      (bank_ren[l] \&\& |active),/
s/\.bist_ren (bist_bus_ren),/.bist_ren (bist_bus_ren \&\& |active),/
