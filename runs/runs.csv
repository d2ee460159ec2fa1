run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement-1,detailed placement,1.936,0.000,0.285,0.099,,743543
placement-2,detailed placement,1.924,0.000,0.286,0.099,,753267
area-mapping-24,detailed placement,-7.604,-1290.196,0.289,,,
placement-3,detailed placement,1.031,0.000,0.286,0.099,,753000
route-1a,global route (stopped),0.295,0.000,,52673,,
route-1b,global route (stopped),0.739,0.000,0.050,5760,,821144
route-1d,global route (overflow left),0.739,0.000,0.050,271,,821144
route-1e,global route,0.739,0.000,0.050,0,,821144
route-1e-dr,detailed route round 1 (stopped),0.739,0.000,0.050,0,81411,821144
route-2,global route,0.020,0.000,0.051,0,,839206
route-2e,global route (stopped),,,,2765,,
route-2f,global route,,,,0,,806701
route-2-dr,detailed route (rounds 0 to 3),-1.870,-16.380,-0.630,0,23789,839206
synthesis-2-frozen,detailed placement,-2.682,-21.883,0.291,0.099,,767461
synthesis-2-partial,detailed placement,-2.006,-1943.614,0.288,0.099,,762062
synthesis-2-fixes,detailed placement,-1.440,-552.027,0.289,0.100,,768376
synthesis-2-nomaj3,detailed placement,-0.822,-1.996,0.289,0.099,,764194
synthesis-2,detailed placement,0.803,0.000,0.289,0.100,,766287
route-3-gpl,timing-driven global placement (stopped),,,,,,
route-3-place,detailed placement,-0.723,-86.392,0.286,,,803250
route-3,global route,-0.035,-0.035,0.352,0,,836732
route-3b-place,detailed placement,1.208,0.000,0.296,,,762419
route-3b,global route,0.908,0.000,0.310,0,,784374
repair-1-grt,global route with repair (route 2f),-3.990,-6.361,0.051,0,,912183
route-2-rcx,detailed route (route 2 at own extraction),-4.219,-18.043,-0.435,0,23789,
route-4-place,detailed placement,0.209,0.000,0.296,,,780188
route-4-grt,global route with repair,-0.102,-0.113,0.051,0,,835330
route-4-drt,detailed route and five antenna rounds,,,,0,0,
route-4-rcx,detailed route at own extraction (ECO start),-0.522,-3.406,-0.006,0,0,
route-4-eco,ECO detailed route (stopped: DRT-1010 then DRT-1231),,,,,,
route-4-eco-a,ECO a at own extraction (platform rules),-1.190,-7.850,0.047,0,0,
route-4-eco-b,ECO b at own extraction (platform rules),-0.486,,0.045,0,0,
route-4-signoff-b,sign-off of ECO b,-0.707,-5.630,0.052,0,0,838890
route-4-eco-c,ECO c at own extraction (sign-off rules),-0.649,-6.457,0.050,0,0,
route-4-signoff-c,sign-off of ECO c,-0.649,-6.457,0.050,0,0,840130
route-4-eco-d,ECO d at own extraction (30% repair margins),-1.690,-17.588,0.051,0,0,
route-4-eco-e,ECO e at own extraction (ECO c and a second round),-1.037,-5.550,0.051,0,0,
route-5-place,detailed placement (fitted RC; trial A the same database),-0.159,-0.254,0.298,,,
route-5-trial-b-place,detailed placement (fitted RC and the registered reply bank),-1.976,-84.045,0.298,,,
route-5-trial-c-place,detailed placement (trial B and a fence for the reply queue),-2.251,-30.179,0.290,,,
route-5-trial-a-grt,repair after global routing without setup margin (trial A),-0.040,-0.065,0.052,0,,
route-5-grt,repair after global routing with 0.3 ns setup margin,0.236,0.000,0.052,0,,
route-5-route,detailed route (20 rounds; 4 violations left),,,,0,4,
route-5-eco-1,ECO round 1 at own extraction (sign-off rules),0.181,0.000,0.046,0,0,
route-5-eco-2,ECO round 2 at own extraction (sign-off rules),0.181,0.000,0.044,0,0,
route-5-signoff,sign-off of route 5,0.181,0.000,0.044,0,0,858879
route-5-eco-3-trial,third ECO round with halfway buffers on long nets (trial; own extraction),0.183,0.000,0.051,0,0,
route-4-eco-trial-e,ECO with the fitted RC on route 4 (trial; own extraction),-0.767,,0.049,0,0,
route-4-eco-trial-e2,trial E with clock strip repeaters (own extraction),-0.747,,0.049,0,0,
route-4-eco-trial-e3,trial E and a slew and hold round (own extraction),-0.771,,0.050,0,0,
route-6,signoff (commit fe6f6f9; the committed ECO),0.181,,0.050,0,0,859270
route-7,signoff (commit 6bbdb66; clock nets on met3 and met4),-0.027,,0.052,0,0,860116
route-7b,signoff (commit 180895c; ECO setup margin and parallel strip repeaters on route 7's route),0.013,,0.052,0,0,860583
route-7c,signoff (commit d8d07d0; route 7's route with the ECO setup margin),0.025,,0.052,0,0,860104
route-8-trial,signoff (commit 2e56cbb's ECO on a copy of route 7's build folder),0.025,,0.052,0,0,860216
route-8,signoff (started at b28a1f5 in an empty build folder; commit c308497 from the ECO on),0.025,,0.052,0,0,860216
route-9,signoff (commit 045e561; one make signoff from a clean clone and an empty build folder),0.025,,0.052,0,0,860216
route-10-trial,signoff (branch resistance-aware commit 3912c1b; route at six threads; not on main),-0.201,,0.056,0,0,860480
route-11,signoff (branch resistance-aware commit 281ed05; one make signoff from a clean clone and an empty build folder; not on main),-0.200,-0.200,0.055,0,0,860340
route-11b-trial,signoff (branch eco-margin commit 0b0e4cc; ECO on from a copy of route 11; not on main),-0.182,-0.182,0.055,0,0,860590
route-11c-trial,eco round 1 (branch eco-estimate commit 9ec70e3; ECO from a copy of route 11; stopped in round 2; not on main),-0.372,,,0,,
route-12-trial,signoff (branch resistance-aware commit 182be8a; tree stage on at six threads; not on main),0.178,0.000,0.052,0,0,859210
route-13-trial3,eco round 2 (commit 066d459; sizing after the hold repair; ECO round 2 on a copy of route 11 at six threads; not kept),-0.105,,0.055,0,,
route-13-trial4,signoff (commit f6550b6; ECO on from a copy of route 11 at six threads),0.037,0.000,0.055,0,0,860415
route-13,signoff (commit f6550b6; one make signoff from a clean clone and an empty build folder),0.037,0.000,0.055,0,0,860415
route-14,antenna rounds of detailed routing (commit 81ed8c0; the corrected RTL; stopped at the landing; figures at global route),0.340,0.000,0.051,0,0,
route-15,signoff (commit 2efba4f; route 14 to global route then the flow of 8c52e65; SIGNOFF FAIL on 5 clock slew pins at ss; clock report fails on skew),0.416,0.000,0.049,0,0,862656
route-16,signoff (commit 0755844; route 15 to detailed route then the ECO of 0755844 with its first round from trial 16b; SIGNOFF PASS; clock report fails on the clk_vid4 mean and the video crossing skew),0.498,0.000,0.060,0,0,862276
route-17,signoff (commit 06695b9; route 15 to detailed route then the ECO and ECO fix stage of 06695b9; SIGNOFF PASS; every own check passes),0.501,0.000,0.060,0,0,862313
