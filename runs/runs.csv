run,stage,iq_w,std_cells,cell_area_um2,utilization_pct,clk_lane_wns_ns,clk_lane_tns_ns,clk_fec_wns_ns,clk_fec_tns_ns,hold_wns_ns,overflow_tracks,channel_overflow_tracks,drc,record
synth-01,synthesis,10,50298,513121,44.9,-,-,-,-,-,-,-,-,synth-01.rst
place-01,placement+grt,10,-,-,46.8,0.553,0.000,0.180,0.000,-1.670,5886,-,-,place-01.rst
place-02,placement+grt,10,-,-,-,-,-,-,-,-,147,-,-,place-01.rst
place-03,placement+grt,10,-,-,-,-,-,-,-,-,66,2,-,place-01.rst
place-04,placement+grt,10,-,-,46.7,0.818,0.000,0.814,0.000,-1.706,35,0,-,place-01.rst
cts-01,cts,10,-,-,48.4,0.781,0.000,-,-,-,-,-,-,cts-01.rst
place-05,placement+grt,10,55417,598065,46.6,0.447,0.000,1.140,0.000,-1.691,102,0,-,place-05.rst
place-06,placement+grt,10,55766,597075,46.6,0.811,0.000,1.098,0.000,-1.606,52,0,-,place-06.rst
cts-02,cts,9,-,-,-,-,-,-,-,-,-,-,-,cts-02.rst
cts-03,cts+route,9,-,-,-,-,-,-,-,-,-,-,0,cts-03.rst
route-01,gds,9,55192,601229,46.7,-,-,-,-,-0.782,294,-,0,route-01.rst
route-02,gds,9,55691,604619,46.7,0.925,0.000,0.073,0.000,-0.113,237,-,0,route-02.rst
release-01,signoff,9,54619,590206,45.6,-2.902,-10.5,met,0.000,+0.011,-,-,0,release-02.rst
release-02,signoff,9,55691,604619,45.6,+0.050,0.000,met,0.000,-0.141,-,-,0,release-02.rst
cts-04a,cts,9,-,-,-,-,-,-,-,-,-,-,-,cts-04.rst
cts-04b,gds,9,-,-,45.5,+0.518,0.000,met,0.000,+0.124,-,-,0,cts-04.rst
release-03,signoff,9,-,607088,45.5,+0.518,0.000,met,0.000,+0.124,-,-,0,release-03.rst
power-01,power,9,-,-,-,-,-,-,-,-,-,-,-,power-01.rst
cts-05,gds,9,55400,610320,45.56,+0.299,0.000,met,0.000,+0.128,-,-,0,cts-05.rst
power-02,power,9,-,-,-,-,-,-,-,-,-,-,-,power-02.rst
release-04,signoff,9,55400,610320,45.56,+0.299,0.000,met,0.000,+0.128,-,-,0,release-04.rst
release-05,signoff,9,55400,610320,45.56,+0.299,0.000,met,0.000,+0.128,-,-,0,release-05.rst
eco1-02,eco,9,-,-,-,-,-,-,-,-,-,-,-,eco1-02.rst
release-06,signoff,9,55395,589947,45.56,+0.295,0.000,met,0.000,+0.128,-,-,0,release-06.rst
parasitics-01,measurement,9,-,-,-,-,-,-,-,-,-,-,-,parasitics-01.rst
release-07,signoff,9,55395,589877,45.56,+0.295,0.000,met,0.000,+0.128,-,-,0,release-07.rst
compact-01,layout+signoff,9,55305,582340,62.93,+0.455,0.000,met,0.000,+0.128,-,-,0,compact-01.rst
release-08,signoff,9,55305,582340,62.93,+0.455,0.000,met,0.000,+0.128,-,-,0,release-08.rst
85mhz-01,bench,9,-,-,-,-,-,-,-,-,-,-,-,85mhz-01.rst
85mhz-02,layout+signoff,9,55325,597537,62.93,+0.967,0.000,+0.431,0.000,+0.118,2579,-,0,85mhz-02.rst
release-09,signoff,9,55325,597537,62.93,+0.967,0.000,+0.431,0.000,+0.118,-,-,0,release-09.rst
eco3-01,bench,9,-,-,-,-,-,-,-,-,-,-,-,eco3-01.rst
eco3-02,layout+signoff,9,55325,597537,62.93,+0.967,0.000,+0.260,0.000,+0.118,-,-,0,eco3-02.rst
release-10,signoff,9,55325,597537,62.93,+0.967,0.000,+0.255,0.000,+0.118,-,-,0,release-10.rst
respin-01,layout+measure,9,55718,591398,75.55,+0.589,0.000,+0.463,0.000,+0.126,4830,-,0,respin-01.rst
release-11,signoff,9,55718,591398,75.55,+0.589,0.000,+0.472,0.000,+0.126,4830,-,0,release-11.rst
respin-02,layout+measure,9,55041,589071,75.55,+0.426,0.000,+0.265,0.000,+0.120,3172,-,0,respin-02.rst
release-12,signoff,9,55041,589071,75.55,+0.426,0.000,+0.269,0.000,+0.120,3172,-,0,release-12.rst
