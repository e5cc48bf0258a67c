====
Runs
====

Each row is one run of the flow that decided something. Slack is the worst over the
modes at the slow corner. Before the clock tree it is taken with ideal clocks and
placement-estimated wires, so it is an estimate. Hold is before any hold repair.
Overflow is global-route overflow in tracks. Area is standard-cell area. The run
records below give the cause and the fix of each decision.

=====  ==========  ======================  =========  ========  ========  =======  ========  =====  ==========  ==================================
Run    Level       Stage reached           Commit     WNS ps    TNS ps    Hold ps  Overflow  DRC    Area um2    Decided
=====  ==========  ======================  =========  ========  ========  =======  ========  =====  ==========  ==================================
P1     engine      synthesis               7ebc224    -265      n/a       n/a      n/a       n/a    n/a         dot product split into 3 stages
P2     engine      global route estimate   02d80f7    n/a       n/a       n/a      993       n/a    n/a         16 um slots overflow, outline grows
P3     engine      detailed placement      03fde61    +52.9     0         -9.9     0         n/a    11,879 *    180.1 x 99.4 um outline kept
P4     tile        detailed placement      03fde61    -3086     -291,614  +0.9     0         n/a    n/a         register-port constraints rewritten
P5     tile        detailed placement      50684de    -442      -7,963    +1.1     0         n/a    n/a         func met; bist reset and shift budgets
P6     engine      detailed placement      5d1bcf1    +56.3     0         -7.0     0         n/a    n/a         engine meets every mode
P6     tile        detailed placement      5d1bcf1    +65.5     0         +0.9     0         n/a    n/a         tile meets every mode
R1     engine      detailed route          c92d27d    +44.8 *   n/a       +10.0 *  0         79     n/a         engine not clean; corners and K pin
R2     tile        global route            c92d27d    -426      n/a       +7.0     0         n/a    n/a         u_dq_accum.u_table spread along band
R3     engine      sign-off                79754eb    +58.5 +   0         +10.3 +  0         0      5,907       SIGNOFF PASS
R4     tile        detailed route          79754eb    -285      -24,476   -4.8     0         10392  n/a         band too crowded to route
R5     tile        sign-off, partial       68d4dd7    -71.7 +   -1,521 +  +10.2 +  0         5460   8,135       head and band widened
R6     tile        sign-off                c7760f6    +48.0 +   0         +9.5 +   0         1684   8,121       pins opened; markers at pins
R7     tile        sign-off                01beadb    +40.9 +   0         +7.2 +   0         0      8,124       pin edges clean; top IR 9.6 %
R8     tile        sign-off                bc29fe1    +68.4 +   0         +7.5 +   0         0      8,051       denser mesh; top IR 3.8 %
R9     tile        sign-off                bc29fe1    +68.4 +   0         +7.5 +   0         0      8,051       engine current by windows; 2.34 %
R10    engine      sign-off                7a4e1bd    +58.5 +   0         +10.3 +  0         0      5,907       SIGNOFF PASS; abstract in pieces
R10    tile        sign-off                7a4e1bd    +63.5 +   0         +8.6 +   0         0      7,983       nothing past the die; IR 1.17 %
T1     engine      final report            aef91e6    +50.1     0         +10.9     0         0      n/a         delay cells for hold: 55.8 %
T2     engine      sign-off                aef91e6    +46.0 +   0         +13.0 +  0         0      5,738       chains by clock leaf: 54.6 %
R11    engine      sign-off, release       aef91e6    +58.5 +   0         +10.3 +  0         0      5,907       release bars pass; util. 56.2 %
R11    tile        sign-off, release       aef91e6    +63.5 +   0         +8.6 +   0         0      7,984       release bars pass
RC1    engine      sign-off, record        c0f3932    +58.9 +   0         +11.0 +  0         0      5,732       leaves in tree order: 54.6 %
RC1    tile        sign-off, record        c0f3932    +60.5 +   0         +8.7 +   0         0      8,324       flat -16.7 ps; Liberty view off
R12    engine      sign-off, release       9b30036    +58.9 +   0         +11.0 +  0         0      5,732       release 1.0; util. 54.6 %
R12    tile        sign-off, release       9b30036    +60.5 +   0         +8.7 +   0         0      8,324       release 1.0; flat -16.7 ps
T3     engine      final report            9b30036 *  +42.3     0         +13.2     0         5      n/a         bist_mode timed; ECO left shorts
T4     engine      detailed route          e4ce2a7 *  +20.5     0         +11.8     0         0      n/a         wires of 100 um: 22 slews, dropped
T5     engine      detailed route          e4ce2a7 *  +37.2     0         +12.3     0         0      n/a         slot nets at 55 %: 11 slews, dropped
RC2    engine      sign-off, record        aadc5e2    +43.7 +   0         +9.8 +    0         0      5,742       band straps: drop 0.41 %
RC2    tile        sign-off, record part   aadc5e2    +65.8 +   0         +7.5 +    0         n/a    7,876       select timed; flat +32.8 ps
R13    engine      sign-off, release       520ca63    +43.7 +   0         +9.8 +    0         0      5,742       release 1.1; util. 54.7 %
R13    tile        sign-off, release       520ca63    +65.8 +   0         +7.5 +    0         0      7,876       release 1.1; flat +32.8 ps
T6     tile        final report            270d264    +29.8     0         +8.5      0         0      n/a         crossings: fields and lockup
T7     tile        sign-off, part          703c0df    +57.9 +   0         +10.2 +   0         n/a    8,279       tail after engine on clk_reg
T8     tile        sign-off, part          337456b    +38.2 +   0         +9.3 +    0         n/a    8,134       scan_in into clk_reg flops
RC3    tile        sign-off, record part   f0436a9    +49.9 +   0         +8.4 +    0         n/a    8,192       reg-port flops mid-segment
R14    engine      sign-off, release       a032491    +43.7 +   0         +9.8 +    0         0      5,742       release 1.2; layout of R13
R14    tile        sign-off, release       a032491    +49.9 +   0         +8.4 +    0         0      8,192       release 1.2; flat +32.8 ps
RC4    tile        sign-off, record part   2379977    +84.3 +   0         +7.1 +    0         n/a    8,175       answered flag; record
R15    engine      sign-off, release       9322758    +43.7 +   0         +9.8 +    0         0      5,742       release 1.2.1; layout of R13
R15    tile        sign-off, release       9322758    +84.3 +   0         +7.1 +    0         0      8,175       release 1.2.1; every check ends
R16    engine      sign-off, whole         95fb154    +43.7 +   0         +9.8 +    0         0      5,742       clock ratio sweep in reg_reset
R16    tile        sign-off, whole         95fb154    +84.3 +   0         +7.1 +    0         0      8,175       clock ratio sweep in reg_reset
=====  ==========  ======================  =========  ========  ========  =======  ========  =====  ==========  ==================================

Records: :doc:`p1_dot_product`, :doc:`p2_engine_outline`, :doc:`p4_tile_constraints`,
:doc:`p5_tile_paths`, :doc:`p6_placement`, :doc:`r1_engine_route`, :doc:`r2_tile_global_route`,
:doc:`r3_engine_signoff`, :doc:`r4_tile_route`, :doc:`r5_tile_head`, :doc:`r6_tile_signoff`,
:doc:`r7_tile_pin_edge`, :doc:`r8_tile_mesh`, :doc:`r9_tile_ir_model`,
:doc:`r10_closure`, :doc:`t1_engine_utilization`, :doc:`r11_release`,
:doc:`r12_release`, :doc:`t3_bist_select`, :doc:`rc2_select_eco` (T4, T5 and RC2), :doc:`r13_release`,
:doc:`r14_release` (T6, T7, T8 and RC3), :doc:`r15_release` (RC4), :doc:`r16_ratio_sweep`.

An area marked * is the synthesized netlist's, before the scan swap and placement. In
run R1 a slack marked * is from the best trial of the run, after global-route repair or
the hold ECO, with estimated or extracted wires as its record says.
A slack marked + is the sign-off command's on extracted wires. R4's figures are global-route
estimates of the routed tile, which its shorts keep from extraction. The commit of T3,
marked *, is 9b30036 with the one-line change of the engine's constraints that its record
gives. T4 and T5, also marked *, are e4ce2a7 with the change of the global-route repair
that the record of RC2 gives. RC2's tile ran only the checks that give the record's figures,
so it has no DRC figure; its whole run is R13's. T6's figures are the flow's final report on
extracted wires, and the sign-off command ran only its crossing checks on that layout. T7,
T8, RC3 and RC4 ran the checks that their record names, so they have no DRC figure; RC3's
whole run is R14's, and RC4's is R15's.
