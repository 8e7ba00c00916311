run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow_gcells,drc,cell_area_um2,note
trial-synth,5114fa9,synthesis,-1.97 (ideal clocks),-1391,,,,1622000,"118,058 cells of which 12,266 registers at LANES = 2"
place-80um,working tree before c5644c2,global route after placement,-0.31,-0.55,-0.70,7244,,1630000,"80 um channels with partial blockages, which the placer took as full"
place-fence,working tree before c5644c2,global route after placement,-1.60,-59.6,-0.70,1988,,1630000,"pair registers fenced into 120 um channels; buffers kept out"
place-140um,c5644c2,global route after placement,+0.46,0,-0.69,5,,1630000,"140 um channels, no fence, six registered field enables"
route-1,7d7fdb6,GDS,+0.66 (after the tree),0,+0.10 (after the tree),0,0,1940174,"full flow in about 3 minutes; 703 delay cells"
signoff-1,7d7fdb6,whole sign-off (DRC extra rules not finished),func met at every corner; shift -19.85,,met,0,0 (main decks),1940174,"misses: size, structure, crossings, rtl, electrical, slack and constrained in shift"
route-2,398227d,GDS,+0.43 (after the tree),0,+0.10 (after the tree),,0,1946149,"core 2776 x 1735 um, 56.7% utilization; chains end on reset flops"
