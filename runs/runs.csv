run,stage reached,WNS av (ns),TNS av (ns),hold WNS (ns),overflow,DRC count,standard cell area (um2),record,note
synth_1,synthesis,,,,,,544490,synthesis.rst,"first synthesis of the complete RTL: 80,109 cells, 77,718 logic cells"
place_1,scan stitch,+0.26,0,,,,,global_placement.rst,"timing-driven global placement (48 min); WNS after repair_design; resize stopped on a buffered port flop"
place_plain,global placement,-2.19,-26.34,,,,,global_placement.rst,"same floorplan without -timing_driven, scratch run; WNS after repair_design"
place_2,detailed placement,+0.13,0,-0.13,2614,,,place.rst,"ideal clocks, ss; scan enable left unbuffered under case analysis; trial global route overflow"
