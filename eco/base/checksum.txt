design         mukdahan_fdr
release        1.3
run            21
commit         21c893025f5db413036b0d898d01fd2fd0e21a29
file           final.def, the routed block of the release's masks, packed with xz -9 as final.def.xz
sha256         2604b814e518d712549b172821e657cefe3b739d50c5af25822b0a6bd98a45e4
packed_sha256  59723dcd3caf411fec89e81238639054607c1312741c74ad67960d46792691a2
