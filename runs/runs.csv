run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,8d8412f,pcl_field,clock,-271.0,-74246.1,,,,1181,test ports free in the clock step: false paths from test_mode and scan_en
002,8d8412f,pcl_field,clock,40.7,0.0,0.7,,,1217,SRAM clocks on the leaf parent: loop hold at FF 0.7 ps
003,8d8412f,pcl_field,clock,71.9,0.0,15.0,,,1224,SRAM clock branches chosen by the timer and loops held
004,8d8412f,pcl_field,global route,,,,93,,1224,adjustment 0.25 on every layer: overflow over the rule SRAMs
005,8d8412f,pcl_field,detailed route,,,,5,4,1228,0.10 on M5 and M6: two ring pins on an M5 strap
006,8d8412f,pcl_field,eco,44.2,0.0,14.8,0,0,1228,0.05 on M5 and M6 and pins moved: clean route and one ECO round
007,8d8412f,pcl_field,signoff,50.5,0.0,12.2,0,0,1228,whole sign-off: net named like its inverter and four bare input ports
008,8d8412f,pcl_field,signoff,101.3,0.0,12.4,0,0,1233,whole sign-off: 22 passed; ir 0.65/0.76% of 0.6; bench still unfinished
104,5ef6bee,pcl_field,global route,,,,6,,,denser grid: M5 pairs at the SRAM pin edges and three M6 pairs above band 3 overflow at rule SRAM 1
105,5ef6bee,pcl_field,eco,84.0,0.0,14.4,0,0,1223,new grid: M5 pairs 1.0 um inside the row ends and two M6 pairs above band 3; ir 0.231/0.205% of 0.6
106,5ef6bee,pcl_field,signoff,90.1,0.0,13.8,0,0,1223,whole sign-off: 27 passed; ir 0.231/0.205% of 0.6
009,e7eeec7,pcl_field,placement,0.0,0.0,,,,,no negative slack; level loops 132.5 ps and result address 559.3 ps reported (B1 and B2)
201,bb5017e,pcl_top,detailed route,,,,0,770,,built partition views: grown abstract shapes cover the pins; 7089 crosstalk buffers on global routes
202,bb5017e,pcl_top,eco,76.0,0.0,8.6,0,0,3712,clocks on M5 to M7: worst clock gap -41 ps on global routes to -15 ps extracted
203,bb5017e,pcl_top,signoff,83.0,0.0,9.5,0,0,3712,slack and clocks pass; test_mode slew 341.6 ps over 307.5 and two reset ports without buffers
204,bb5017e,pcl_top,signoff,88.0,0.0,8.5,0,0,3729,whole sign-off: 22 passed; ir 2.08/2.95% of 1.8 at 69.55 mW a partition; bench unfinished
205,90efaf3,pcl_top,signoff,76.6,0.0,7.0,0,0,3432,whole sign-off on the new partition views: 28 passed; equiv and rtl fail on 16 partition scan_in pins
206,90efaf3,pcl_top,flat timing,73.9,0.0,5.7,,,3432,flat timing passes in both modes at SS and FF; worst drop sum 1.45% of 2.4 in g_field[3]
207,a221bae,pcl_top,eco,54.9,0.0,8.5,0,0,,top chains of its own: equiv and rtl pass; chain 8 through all ring chains longest at 1776
208,843f62c,pcl_top,eco,78.5,0.0,6.8,0,0,,ring chains split in two: longest chain 1439; equiv and rtl compare scan_out[0] to [9]
209,90efaf3,pcl_top,signoff ir,,,,,,,one feed point a bump: top 2.01/2.20% of 1.8; worst copy 1.85% of 2.4
210,e35d625,pcl_field,signoff,71.6,0.0,13.8,0,0,1229,clean checkout: SIGNOFF PASS; ir 0.305/0.242% of 0.6
210,e35d625,pcl_top,signoff,74.9,0.0,7.0,0,0,3476,clean checkout: SIGNOFF PASS; every own check passes; flat +65.7/+6.4; worst copy 1.49% of 2.4
211,e35d625,pcl_field,release,71.6,0.0,13.8,0,0,1229,release 1.0 on the build of run 210: SIGNOFF PASS
211,e35d625,pcl_top,release,74.9,0.0,7.0,0,0,3476,release 1.0 on the build of run 210: SIGNOFF PASS; hand-off written and read back
212,c63c44c,pcl_top_eco1,signoff,75.3,0.0,4.9,0,0,3544,ECO 1 on the routed top of run 210: SIGNOFF PASS; 659 cells added 2 removed 0 moved; every own check passes
213,e2b9ff7,pcl_top_eco1,release,75.3,0.0,4.9,0,0,3544,clean checkout: make signoff PASS for pcl_field pcl_top pcl_top_eco1 and every own check; both hand-offs read back; --release PASS
214,a78fbb1,pcl_top_eco1,handoff,,,,,,,make handoff and make handoff-check on the build of run 213: both releases written and read back; pcl_field views equal
302,4bf9885,pcl_top_eco1,ir,,,,,,,release 1.1 with one feed point a bump: top VDD 1.78% VSS 2.05% (over 1.8) at 244.0 mW; worst copy 1.89% summed
304,211e035,pcl_field_1200,final,62.6,0.0,12.7,0,0,1243,grade partition at 833 ps: SRAM clocks chosen again after a 40 ps setup repair; worst loop hold 16.7 ps at FF (was -17.2)
305,370e2f9,pcl_top_1200,final,53.5,0.0,9.4,0,,,grade top at 833 ps: every path class meets; worst class the group registers at edge 22 (+40.2 ps routed); frozen pins failed on 170 odd-width pins and were fixed
306,4d81220,pcl_field_1200,release,62.6,0.0,12.7,0,0,1243,clean checkout: make signoff --record: SIGNOFF PASS for pcl_field_1200 and every own check of the grade
306,4d81220,pcl_top_1200,release,47.3,0.0,8.5,0,0,3679,clean checkout: SIGNOFF PASS; flat +46.7/+6.7 ps; top drop 0.88/1.23% at the pad and 1.43/1.58% with one feed point a bump; frozen pins 0 changes
307,4d81220,pcl_top_1200,release,47.3,0.0,8.5,0,0,3679,signoff run --release on the build of run 306: SIGNOFF PASS for pcl_field_1200 and pcl_top_1200; hand-off of all three releases written and read back; pin comparison fixed to signal pins in cba74c0
308,efeca2d,pcl_top_eco1,ir,,,,,,,one feed point a bump on the released tops: release 1.0 1.67/1.96% and release 1.1 1.78/2.05%; run 209 read run 205's layout; release 1.1's drop map for the drop sites
309,a838065,pcl_top_eco2,grid,,,,,,,drop sites judged before the reroute: committed set (cells above 1.6%) 1.27/1.39% one feed point and 0.94/1.09% at the pad; 1.7% left VDD at 1.45%
310,a838065,pcl_top_eco2,final,75.8,0.0,3.7,,0,,grid ECO on the working build: 57 nets rerouted with keep-outs at the clock rule; clock wiring and netlist equal to release 1.1; own checks pass; hand-off read back
311,1804f9b,pcl_top_eco2,release,75.8,0.0,3.7,0,0,3544,clean clone beside the project: make signoff --record PASS for all six configurations with lock; released hashes 15 of 15; --release PASS for pcl_top_eco2
312,b9a36c3,pcl_field,bench,71.6,0.0,13.8,,,,partition bench and parity unit bench: whole sign-off of pcl_field and pcl_field_1200 PASS with the partition bench as extra bench; mutants 30/30 20/20 at both (29/30 18/20 before); released hashes 15 of 15
313,df95500,handoff,handoff,,,,,,,hand-off SDC of every release states its clk period: make signoff on a clean clone of 62329b5 PASS for all six (record 17 of 17; hashes 15 of 15); the old hand-offs fail the new read-back (2.0 at 943 ps without GRADE; 1.x at 833 ps with GRADE=1200); new make handoff and handoff-check pass; only the SDC files and READMEs differ
