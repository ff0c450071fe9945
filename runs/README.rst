Runs
====

Every run that decided something is listed here, failed ones too, with its record. Slack is in ps at the
slow corner for setup and the worst corner for hold. Figures of the layout flow up to runs S5 and T10 include
the layout tool's own sign-off margins, which the flow switched off from runs S6 and T11 on
(``flow_correlation.rst``). Figures marked "sign-off" or "so" come from the sign-off command. Paths through the
register files rest on their typical-only view and are estimates.

======= ======== ===================== ========== ======= ======= ========= ========= ========== ==============================
run     level    stage reached         setup WNS  TNS     hold    overflow  DRC       cell area  record
                                                                                      (um2)
======= ======== ===================== ========== ======= ======= ========= ========= ========== ==============================
S1      slice    placement, 100 x 67   +49.0      0       n/a     n/a       n/a       1,888      placed in commit 513c50d
S2      slice    detailed route        +18.9      0       +5.0    none      5         2,042      ``slice_route.rst``, record 1
S3      slice    routed, 93.7 x 62.6   +30.3      0       +6.2    none      0         2,018      ``slice_route.rst``, records 2, 3
S4      slice    routed, 91.8 x 61.8   +28.3      0       +5.6    none      0         1,974      ``slice_route.rst``, record 4
S5      slice    GDS, 92.6 x 62.1      +32.9      0       +5.3    none      0         1,960      ``slice_route.rst``, record 4
S5-so   slice    sign-off, whole       +106.7     0       +10.4   none      0         1,960      ``slice_signoff_1.rst``
S5-so4  slice    SIGNOFF PASS          +106.7     0       +10.4   none      0         1,960      ``slice_signoff_2.rst``
T1      top      placement             -77.8      -329.1  n/a     n/a       n/a       4,262      placed in commit 619aec9
T2      top      routed, placed-slice  see record                                                ``top_slice_views.rst``
                 views
T3      top      placement, scan ports see record                                                ``top_scan_ports.rst``
T4      top      clock tree            see record                                                ``top_clock_balance.rst``,
                                                                                                 ``top_tap_spread.rst``
T5      top      repair                see record                                                ``top_hold_budget.rst``
T6      top      detailed route        see record                                                ``top_htree_wiring.rst``
T7      top      GDS                   +32.8      0       -4.3    none      0         7,264      ``top_final.rst``,
                                                                                                 ``top_gds.rst``
T7-so   top      sign-off, whole       -597.3     n/a     +9.8    none      241       7,264      ``top_signoff_1.rst``
T8      top      ECO, GDS              +62 (so)   0       +9.9    none      0         see record ``top_signoff_fixes.rst``,
                                                                                                 ``top_eco.rst``,
                                                                                                 ``top_gds_stream.rst``
T9      top      ECO, GDS, power       -6.3       -6.3    +1.3    none      0         7,223      ``top_signoff_2.rst``
                 stacks cut to 2 rows
T9-so   top      sign-off, whole       +70.2      0       +9.8    none      0         7,223      ``top_signoff_2.rst``
T10     top      ECO, GDS, six rows    +9.2       0       +0.5    none      0         7,245      ``top_signoff_2.rst``
T10-so  top      sign-off, whole       +61.6      0       +9.9    none      0         7,245      ``closure.rst``
S6      slice    GDS, flow timing as   +43.4      0       +14.7   none      0         1,850      ``flow_correlation.rst``
                 sign-off reads it
S6-so   slice    sign-off, slack only  +49.3      0       +14.4   n/a       n/a       1,850      ``flow_correlation.rst``
T11     top      ECO, GDS, flow timing +41.2      0       +9.5    none      0         7,216      ``flow_correlation.rst``
                 as sign-off reads it
T11-so  top      sign-off, slack only  +38.0      0       +8.7    n/a       n/a       7,216      ``flow_correlation.rst``
M1      both     make signoff, record  +38.0      0       +8.7    none      0         7,216      ``closure.rst``
                 runs, SIGNOFF PASS
M2      both     release, SIGNOFF PASS +38.0      0       +8.7    none      0         7,216      ``release.rst``
V1      both     M2's models against   see record                                                ``timing_models.rst``
                 flat timing
E0      slice    drop-flag ECO, GDS    +37.9      0       +14.7   none      0         1,854      ``eco.rst``
E1      slice    ECO sign-off, whole,  +48.1      0       +14.5   none      0         1,854      ``eco.rst``
                 OPEN on fairness
E2      top      pin-buffer ECO,       +38.2      0       +9.0    none      see E3    7,242      ``eco.rst``, drc and lvs failed
                 sign-off, whole                                                                 on a stale GDS
E3      top      E2's drc and lvs on   n/a        n/a     n/a     n/a       0         7,242      ``eco.rst``, drc 3 of 3 and
                 the merged GDS                                                                  lvs 7 of 7 passed
EC1     both     project checks on     +37.9      0       +9.4    n/a       n/a       n/a        ``eco.rst``, flat timing
                 the ECO's layouts
F1      top      merge ECO trial,      see record                 4,689               n/a        ``eco.rst``, detailed route
                 cells at targets                                                                stopped at about 4,000 markers
F2      top      merge ECO trial,      -41.1      -149.1  +7.3    10 edges  0         n/a        ``eco.rst``, flow timer
                 cells spread
F3      top      merge ECO trial,      +17.9      0       +8.9    1 edge    0         n/a        ``eco.rst``, flow timer
                 registered choice
E4      slice    ECO sign-off, whole,  +48.1      0       +14.5   none      0         1,854      ``eco.rst``
                 record, SIGNOFF PASS
E5      top      F3's layout,          +27.5      0       +8.5    none      0         7,303      ``eco.rst``, failed frozen and
                 sign-off, whole                                                                 goals (one 1.0 cell moved)
EC2     both     project checks on     see record                                                ``eco.rst``, all passed
                 F3's layout
E6      top      merge and pin-buffer  +27.3      0       +8.6    none      0         7,303      ``eco.rst``
                 ECO, sign-off, whole,
                 record, SIGNOFF PASS
R1      both     release 1.1, make     +27.3      0       +8.6    none      0         7,303      ``eco.rst``, both SIGNOFF PASS,
                 signoff, clean clone                                                            summary failed on a report path
R2      both     release 1.1 after the +27.3      0       +8.6    none      0         7,303      ``eco.rst``, both SIGNOFF PASS,
                 report fix, make                                                                SUMMARY PASS
                 signoff, clean clone
P1      top      merge proof on 1.0,   n/a        n/a     n/a     n/a       n/a       n/a        ``eco2.rst``, 1.0 and 1.2
                 1.1 and 1.2 RTL                                                                 proved, 1.1 fails in cycle 10
P2      top      merge pass bound on   n/a        n/a     n/a     n/a       n/a       n/a        ``eco2.rst``, no lane reaches
                 1.2, PDR                                                                        seven passes, six exact
E7      slice    release 1.2, sign-off +48.1      0       +14.5   none      0         1,854      ``eco2.rst``, failed only frozen
                 whole, record                                                                   and goals (tool)
E8      top      merge ECO of 1.2,     +27.4      0       +8.9    none      0         7,237      ``eco2.rst``, failed only levels
                 sign-off whole,                                                                 (reads E7)
                 record
E9      slice    1.1 slice on the 1.2  +48.1      0       +14.5   none      0         1,854      ``eco2.rst``, SIGNOFF PASS;
                 build, whole, release                                                           top levels then passed
R3      both     release 1.2, make     +27.4      0       +8.9    none      0         7,237      ``eco2.rst``, top and 1.1 slice
                 signoff, clean clone                                                            PASS, 1.2 slice OPEN (tool)
C1      both     CI on a clean clone,  n/a        n/a     n/a     n/a       n/a       n/a        ``eco2.rst``, 17 of 17 steps
                 empty HOME
R4      both     release 1.1 again,    +27.3      0       +8.6    none      0         7,303      ``eco2.rst``, both SIGNOFF PASS,
                 make signoff                                                                    SUMMARY PASS
                 RELEASE=1.1, clean
                 clone of d439fe5
R5      both     release 1.0 again,    +38.0      0       +8.7    none      0         7,216      ``eco2.rst``, both SIGNOFF PASS,
                 make signoff                                                                    SUMMARY PASS
                 RELEASE=1.0, clean
                 clone of d439fe5
R6      both     release 1.2, make     +27.4      0       +8.9    none      0         7,237      ``eco2.rst``, as R3, with the
                 signoff, clean clone                                                            bound tasks; 1.2 slice OPEN
                 of 8ae2f76                                                                      (tool)
C2      both     CI on a clean clone   n/a        n/a     n/a     n/a       n/a       n/a        ``eco2.rst``, 17 of 17 steps
                 of 8ae2f76, beside R6
R7      both     release 1.2, make     +27.4      0       +8.9    none      0         7,237      ``eco2.rst``, slice frozen
                 signoff, clean clone                                                            from 1.0, both SIGNOFF PASS,
                 of 4a4e71b                                                                      SUMMARY PASS
U1      slice    2.0 synthesis and     +40.1      0       n/a     n/a       n/a       n/a        ``speed_grade.rst``, 833 ps met
                 placement, 833 ps                                                               at placement, no SLVT
U2      slice    2.0 routed            +18.2      0       +15.5   none      0         1,920      ``speed_grade.rst``, 616 LVT,
                                                                                                 976 RVT hold cells
U3      slice    2.0 sign-off whole,   +23.8      0       +15.4   none      0         1,920      ``speed_grade.rst``, failed only
                 release                                                                         record (no row yet)
V1      slice    2.0 sign-off whole,   +23.8      0       +15.4   none      0         1,920      ``speed_grade.rst``, SIGNOFF PASS
                 record
W1      top      2.0 placement, 1.2    +48.7      0       n/a     n/a       n/a       n/a        ``speed_grade.rst``, output
                 slice views                                                                     queues at the north pins
W2      top      2.0 global route      +2.2       0       +10.7   none      n/a       n/a        ``speed_grade.rst``, -41.3 before
                                                                                                 repair, ready cone read
W3      top      merge registers in a  -81.1      n/a     n/a     9,068     n/a       n/a        ``speed_grade.rst``, dropped
                 north region, GR                                 edges
W4      top      2.0 routed, 1.2       +11.2      0       +9.9    none      0         6,251      ``speed_grade.rst``
                 slice views
W5      top      2.0 routed, 2.0       +8.5       0       +9.9    none      0         6,268      ``speed_grade.rst``, structure
                 slice views                                                                     failed on scan_out names
W6      top      pass counters in the  -65.9      -549    n/a     11,322    n/a       n/a        ``speed_grade.rst``, dropped
                 queue regions, GR                                edges
W7      top      H-tree legs at double +5.3       0       +8.2    none      0         n/a        ``speed_grade.rst``, taps 4.8 ps,
                 spacing                                                                         not taken
W8      top      2.0 sign-off whole    +8.1       0       +9.85   none      0         6,268      ``speed_grade.rst``, failed only
                                                                                                 levels and record (no rows)
W9      top      timing model against  n/a        n/a     n/a     n/a       n/a       n/a        ``speed_grade.rst``, 12.9 ps
                 flat timing on W8                                                               over; pin buffers fixed it
V2      top      2.0 with pin          +18.3      0       +9.7    none      n/a       6,303      ``speed_grade.rst``, 10 groups
                 buffers, sign-off                                                               passed, figures recorded
                 record
C3      both     CI of 2.0 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``speed_grade.rst``, 26 of 26
                 clone of eb378ab                                                                steps in 1,311 s
R8      both     release 2.0, make     +18.3      0       +9.7    none      0         6,303      ``speed_grade.rst``, slice PASS,
                 signoff, clean clone                                                            top failed record (one figure
                 of c5adbe4                                                                      not recorded)
V3      top      record of the timed   n/a        n/a     n/a     n/a       n/a       n/a        ``speed_grade.rst``, 41,190
                 endpoints
R9      both     release 2.0, make     +18.3      0       +9.7    none      0         6,303      ``speed_grade.rst``, both SIGNOFF
                 signoff, clean clone                                                            PASS, SUMMARY PASS (50 items)
                 of 3f6c2cb
R10     both     release 1.2 after     +27.4      0       +8.9    none      0         7,237      ``speed_grade.rst``, both SIGNOFF
                 2.0, make signoff                                                               PASS, SUMMARY PASS (41 items),
                 RELEASE=1.2, clean                                                              digests equal
                 clone of cdec3c3
R11     both     release 1.1 after     +27.3      0       +8.6    none      0         7,303      ``speed_grade.rst``, both SIGNOFF
                 2.0, make signoff                                                               PASS, SUMMARY PASS (31 items),
                 RELEASE=1.1, clean                                                              digests equal
                 clone of cdec3c3
R12     both     release 1.0 after     +38.0      0       +8.7    none      0         7,216      ``speed_grade.rst``, both SIGNOFF
                 2.0, make signoff                                                               PASS, SUMMARY PASS (27 items),
                 RELEASE=1.0, clean                                                              digests equal
                 clone of cdec3c3
C4      both     CI of 2.0 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``speed_grade.rst``, 26 of 26
                 clone of 5eb2e44                                                                steps in 1,016 s
X1      both     locked bench on the   n/a        n/a     n/a     n/a       n/a       n/a        ``spare_trial.rst``, fails only
                 2.2 RTL patch                                                                   on ID and SLICE_STATUS[3]
X2      both     2.2 RTL, synthesis    n/a        n/a     n/a     n/a       n/a       n/a        ``spare_trial.rst``, 10,821 and
                 with 2.0 settings                                                               28,100 cells
X3      slice    2.2 trial on routed   +18.2      0       +35.6   none      0         n/a        ``spare_trial.rst``, 2.1 places,
                 2.0, SS                                                                         new paths +69.1 or more
X4      slice    2.2 trial on routed   +18.2      0       +35.6   none      0         n/a        ``spare_trial.rst``, 20 um grid,
                 2.0, SS                                                                         new paths +64.9 or more
X5      top      2.2 trial on routed   -0.02      n/a     +31.8   none      0         n/a        ``spare_trial.rst``, change on
                 2.0, SS                                                                         rdata's data pins, dropped
X6      top      2.2 trial on routed   +19.3      0       +31.8   none      0         n/a        ``spare_trial.rst``, change on
                 2.0, SS                                                                         the local branch
X7      both     2.2 bench patch on    n/a        n/a     n/a     n/a       n/a       n/a        ``verification.rst`` (doc),
                 the 2.2 RTL, by hand                                                            12 of 12 runs pass, 3 of 3
                                                                                                 planted faults fail
R13     both     release 2.0 after     +18.3      0       +9.7    none      0         6,303      ``spares.rst``, both SIGNOFF
                 one script per stage,                                                           PASS, SUMMARY PASS (51 items),
                 make signoff                                                                    R9's figures
                 RELEASE=2.0, clean
                 clone of 5ebda0a
P1      slice    2.1 routed, spare     +31.4      0       +11.4   none      0         1,965      ``spares.rst``, 16 clusters,
                 clusters                                                                        272 spares, reach 13.6 um
P1-so   slice    2.1 sign-off whole    +35.4 (so) 0       +11.0   none      0         1,923      ``spares.rst``, failed
                                                                                                 structure and record
P2-so   slice    2.1 sign-off record   +35.4 (so) 0       +11.0   none      0         1,923      ``spares.rst``, passed,
                                                                                                 figures recorded
P3      top      2.1 routed, 2.0       +17.9      0       +10.5   none      0         n/a        ``spares.rst``, pin buffers
                 slice views                                                                     9.6 um, 42 clusters
P4      top      2.1 routed, 2.1       -3.6       -10.7   +9.8    none      0         6,311      ``spares.rst``, ready cone
                 slice views
P5      top      ECO setup repair,     +1.6       0       +10.1   none      0         6,311      ``spares.rst``, short of the
                 10 ps margin                                                                    margin
P6      top      ready buffer BUFx16f  +11.4      0       +9.3    none      0         6,383      ``spares.rst``
P6-so   top      2.1 sign-off record   +12.0 (so) 0       +8.8    none      0         see record ``spares.rst``, passed,
                                                                                                 figures recorded
R14     both     release 2.1, make     +12.0      0       +8.8    none      0         6,383      ``spares.rst``, both SIGNOFF
                 signoff, clean clone                                                            PASS, SUMMARY PASS (73 items)
                 of 62fe344
C5      both     CI of 2.1 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``spares.rst``, 29 of 30, the
                 clone of 62fe344                                                                chain balance's bad case ran
                                                                                                 before the 1.2 build
C6      both     CI of 2.1 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``spares.rst``, 30 of 30 steps
                 clone of 1cfe9db                                                                in 1,336 s
C7      both     CI of 2.1 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``spares.rst``, 30 of 30 steps
                 clone of 877014e                                                                in 1,041 s, alone
G1      slice    2.2 metal ECO on      +31.4      0       +11.4   none      0         1,965      ``metal_eco.rst``, 9 spares
                 routed 2.1, GDS                                                                 taken, 22 nets routed again
G1-so   slice    G1, sign-off subsets  +35.4      0       +11.0   none      0         1,923      ``metal_eco.rst``, no whole
                                                                                                 run, mutants not run
G2      top      2.2 metal ECO on a    +17.9      0       +10.5   none      0         6,353      ``metal_eco.rst``, stopped
                 stand-in 2.1 top                                                                first on an M6 wire, frozen,
                                                                                                 equiv and rtl only
G3      top      2.2 metal ECO on      +11.4      0       +9.3    none      0         6,383      ``metal_eco.rst``, 2 spares
                 routed 2.1 top, GDS                                                             taken, 8 nets routed again
G3-so   top      G3, frozen subset     n/a        n/a     n/a     n/a       n/a       6,383      ``metal_eco.rst``, lock,
                                                                                                 design, frozen, equiv, rtl
                                                                                                 pass, no whole run
G4-so   slice    2.2 sign-off whole,   +35.4 (so) 0       +11.0   none      0         1,923      ``metal_eco.rst``, SIGNOFF PASS,
                 record                                                                          frozen and goals 0, figures
                                                                                                 recorded
G5-so   top      2.2 sign-off whole,   +12.0 (so) 0       +8.8    none      0         6,383      ``metal_eco.rst``, SIGNOFF PASS,
                 record                                                                          frozen 13 of 13, goals 0,
                                                                                                 figures recorded
G6      slice    2.2 record-room       +31.4      0       n/a     none      0         1,923      ``record_room.rst``, equiv and
                 change, unbounded sum                                                           rtl fail: 849 registers, the
                                                                                                 descriptor flop unpaired
G7      slice    2.2 record-room       +31.4      0       n/a     none      0         1,923      ``record_room.rst``, 31 spares
                 change, four-bit sum                                                            taken, 62 nets routed again,
                                                                                                 equiv and rtl pass
G8      top      2.2 ID change on the  +11.2      0       n/a     none      0         6,383      ``record_room.rst``, 2 spares,
                 rebuilt 2.1 top, G7                                                             2.1 digests equal
                 views
G9      both     masks of G7 and G8    n/a        n/a     n/a     n/a       n/a       n/a        ``record_room.rst``, V1 to M5
                 against 2.1                                                                     differ, every other layer
                                                                                                 equal, 2 bad cases rejected
B1      both     bench, held_records   n/a        n/a     n/a     n/a       n/a       n/a        ``record_room.rst``, passes on
                                                                                                 2.2, fails without the RTL
                                                                                                 patch
G10-so  slice    G7 sign-off whole,    +35.4 (so) 0       +10.9   none      0         1,923      ``record_room.rst``, SIGNOFF PASS
                 --release                                                                       31, faults 4 of 4, record
                                                                                                 20 of 20
G11-so  top      G8 sign-off whole,    +12.0 (so) 0       +8.8    none      0         6,383      ``record_room.rst``, SIGNOFF PASS
                 --release                                                                       31, frozen 13 of 13, goals 0,
                                                                                                 record 21 of 21
C8      both     CI of 2.2 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``record_room.rst``, 32 of 32
                 clone of 96ea626                                                                steps in 3,410 s, beside
                                                                                                 sign-off runs
R15     both     make signoff of 2.2,  +12.0 (so) 0       +8.8    none      0         6,383      ``record_room.rst``, SIGNOFF PASS
                 clean clone of                                                                  at both levels, SUMMARY PASS,
                 e68d772                                                                         82 items, 223 min
G12     top      2.3 merge ECO on      -28.9      -65.3   +3.0    none      0         n/a        ``merge_rate.rst``, slice compare
                 routed 2.2 top                                                                  against the other lane's head
G13     top      2.3 ECO, wait for     -23.4      -107.1  +3.8    none      0         n/a        ``merge_rate.rst``, ready into
                 all the other lane's                                                            early-clocked counts
                 records
G14     top      2.3 ECO, counts a     +12.4      0       +4.3    none      0         n/a        ``merge_rate.rst``, six new
                 cycle late                                                                      registers on one leaf
G15     top      2.3 ECO, two new      +19.6      0       +4.3    none      0         n/a        ``merge_rate.rst``
                 registers a leaf
G16     top      2.3 ECO with repair   +19.6      0       +10.0   none      0         6,378      ``merge_rate.rst``, the 2.3 top
                 stage on extracted                                                              layout
                 wires
G16-so  top      G16, slack and        +24.8 (so) 0       +9.2    n/a       n/a       6,378      ``merge_rate.rst``, 42 of 42
                 electrical only                                                                 and 13 of 13
B2      both     2.3 bench, workload   n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, rate phases
                 run with the rate                                                               fail on 2.2, pass on 2.3
                 phases
B3      both     2.3 bench, fairness   n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, rate phases
                 run on each                                                                     on the RTL of 1.0 to 2.3
                 release's RTL
G17-so  slice    2.3 sign-off whole,   +35.4 (so) 0       +10.9   none      0         1,923      ``merge_rate.rst``, SIGNOFF PASS
                 --release                                                                       29, record 20 of 20
G16-ir  top      G16, power and drop   n/a        n/a     n/a     n/a       n/a       6,378      ``merge_rate.rst``, drop 2.45%
                 with the rate phases                                                            failed, the phases moved out
                 in the workload run                                                             of the workload run
G17-win slice    power over the        n/a        n/a     n/a     n/a       n/a       1,923      ``merge_rate.rst``, 34.2 mW
                 workload's throughput                                                           against 19.2 mW over the run
                 window
P7      top      2.3 merge searches    n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 8 passes
                 by rule group                                                                   on each lane, no rule break
                                                                                                 to 10 cycles
P8      top      2.3 pass bound, PDR   n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, stopped
                                                                                                 unfinished after 14 minutes
P9      top      make merge-search-2-3 n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 5 of 5 as
                                                                                                 expected
C9      both     CI of 2.3 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 34 of 34
                 clone of 7dd9f1f                                                                steps in 65 min, beside R16
P10     top      induction on the      n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, all rules
                 first form of the                                                               but the pass bound proved;
                 2.3 merge, 4dbf547                                                              not carried to the final form
G18     top      G16, sign-off checks  +24.8 (so) 0       +9.2    none      0         6,378      ``merge_rate.rst``, figures
                 of the build and                                                                recorded
                 bench, --record
G19-fn  top      G16, function checks  n/a        n/a     n/a     n/a       n/a       6,378      ``merge_rate.rst``, bench,
                                                                                                 coverage, mutants, 3 of 3
                                                                                                 faults
R16     both     make signoff on the   +24.8 (so) 0       +9.2    none      0         6,378      ``merge_rate.rst``, slice PASS,
                 working build of                                                                top FAIL on frozen alone
                 7dd9f1f
G20     top      frozen check alone    n/a        n/a     n/a     n/a       n/a       6,378      ``merge_rate.rst``, 24 of 24
                 after 279b643
R17     both     make signoff on a     +35.4 (so) 0       +10.9   none      0         1,923      ``merge_rate.rst``, slice PASS;
                 clean clone of                                                                  the top run was cut off by a
                 d270bc7                                                                         machine stop
C10     both     CI of 2.3 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 34 of 34
                 clone of d270bc7                                                                steps in 39 min, beside R17
C11     both     CI of 2.3 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 34 of 34
                 clone of d270bc7                                                                steps in 36 min, beside R18
R18     both     make signoff of 2.3,  +24.8 (so) 0       +9.2    none      0         6,378      ``merge_rate.rst``, SIGNOFF PASS
                 clean clone of                                                                  at both levels, SUMMARY PASS
                 d270bc7, --release                                                              79
C12     both     CI of 2.3 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 34 of 34
                 clone of cd86d81,                                                               steps in 33 min
                 alone
P11     top      2.3 merge, PDR on     n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, work and
                 the final form                                                                  valid rules proved; order,
                                                                                                 conservation, pass bound
                                                                                                 stopped unfinished
C13     both     CI on a clean clone   n/a        n/a     n/a     n/a       n/a       n/a        ``merge_rate.rst``, 35 of 35
                 of 6e1696e, alone,                                                              steps in 23 min
                 function runs side
                 by side
G21     top      2.4 merge ECO on      +9.5       0       +10.7   none      0         6,372      ``merge_step.rst``, the 2.4 top
                 routed 2.3 top, with                                                            layout
                 repair stage
G21-so  top      G21, slack and        +17.8 (so) 0       +10.4   n/a       n/a       6,372      ``merge_step.rst``, 42 of 42
                 electrical only                                                                 and 13 of 13
P12     top      2.4 merge proofs and  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, recovery
                 searches                                                                        after four ready cycles
                                                                                                 proved, fails on 2.3
B4      both     2.4 recovery cases    n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, 35 of 73
                 on the 2.3 and 2.4                                                              fail on 2.3, all pass on 2.4,
                 RTL                                                                             latest low ready 79 cycles
G24     both     make signoff-checks   +9.5       0       +10.7   none      0         6,372      ``merge_step.rst``, every
                 of 2.4 on the                                                                   project check passed
                 working build
G22     slice    2.4 sign-off whole,   +35.4 (so) 0       +10.9   none      0         1,923      ``merge_step.rst``, SIGNOFF PASS
                 --record                                                                        28, figures recorded
C14     both     CI of 2.4 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, 38 of 38
                 clone of 5ee2cd2                                                                steps in 1,334 s
G23     top      2.4 sign-off whole,   +17.8 (so) 0       +10.4   none      0         6,372      ``merge_step.rst``, SIGNOFF PASS
                 --record                                                                        31, frozen 24 of 24, faults
                                                                                                 4 of 4
C15     both     CI of 2.4 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, 38 of 38
                 clone of 167342a                                                                steps in 1,976 s, beside R19
R19     both     make signoff of 2.4,  +17.8 (so) 0       +10.4   none      0         6,372      ``merge_step.rst``, SIGNOFF PASS
                 clean clone of                                                                  at both levels; the project
                 e2e5be6, --release                                                              checks were cut off
G25     top      faults group of 2.4   n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, faults 4
                 on the working build                                                            of 4 with the fault patches
                 of 5d41b58                                                                      made again
R20     both     make signoff of 2.4,  +17.8 (so) 0       +10.4   none      0         6,372      ``merge_step.rst``, SIGNOFF PASS
                 clean clone of                                                                  at both levels, SUMMARY PASS
                 5d41b58, --release                                                              80 items
C16     both     CI of 2.4 on a clean  n/a        n/a     n/a     n/a       n/a       n/a        ``merge_step.rst``, 38 of 38
                 clone of 39e6453,                                                               steps in 1,396 s
                 alone
======= ======== ===================== ========== ======= ======= ========= ========= ========== ==============================

The slice runs S2 to S5 used the synthesized netlist of 10,020 cells. Rows M1 and M2 give the top's figures;
the slice's in those runs are setup +49.3 ps, hold +14.5 ps and 1,850 um2 of cells. T7 read a copy of the slice views of S5.
