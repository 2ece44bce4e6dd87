Runs
====

Each run that decided something has a record beside this table. Slacks are
setup WNS and TNS and hold WNS at the slow corner in ps, against 1017.25 ps
unless marked; "sign-off" rows are the sign-off command's own figures. The
table is kept by hand from the records; ``signoff.csv`` is written by
``signoff run --record``.

=====  ========================  ============  ==============  =====  =====  ========  ====  ======  ==========================
run    level and flow            stage         WNS             TNS    hold   overflow  DRC   cells   result
=====  ========================  ============  ==============  =====  =====  ========  ====  ======  ==========================
01     pol, N_CMUL 3             synthesis     -134.9 (est.)   --     --     --        --    28,309  over the estimate
01     pol, N_CMUL 2             synthesis     -114.7 (est.)   --     --     --        --    23,931  N_CMUL set to 2
02     pol                       placement     +66.1           0      --     --        --    24,497  +26.9 at 969.69
02     top                       placement     -22.1           --     --     --        --    33,716  -69.6 at 969.69
03     pol, three multipliers    detail route  +50.9 (grt)     0      +16.5  0         --    29,292  DRT-0073, SRAM off grid
04     pol                       sign-off      +69.2           0      --     0         0     --      port buffers, clock slew
05     pol                       sign-off      +74.3           0      +9.9   0         0     25,504  shift slack, gatesim
06     top, band 25.92 um        global route  --              --     --     18,839    --    --      band too low
06     top, band 32.40 um trial  final         +80.0           0      +10.7  0         0     --      floorplan adopted
08     pol                       gatesim       --              --     --     --        --    --      settings at power-up
09     pol                       sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
09     top                       sign-off      +100.9          0      +9.7   0         0     40,076  OPEN: levels
10     pol, make signoff         sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
10     top, routed views         sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels; +18.6 at 969.69
11     pol, at 969.69            slack only    +25.8 (969.69)  0      +9.5   --        --    25,223  estimate of rev B
11     top, at 969.69            slack only    +26.2 (969.69)  0      +9.5   --        --    39,832  estimate of rev B
12     pol, make signoff         sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants; goals met
12     top, make signoff         sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels; goals met
13     pol, rev B round 1        sign-off      +44.3 (969.69)  0      +10.4  --        0     25,229  OPEN: mutants, record
14     top, rev B round 1        sign-off      +48.2 (969.69)  0      +10.5  --        0     39,834  OPEN: levels, record
15     pol, release 1.0          sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
15     top, release 1.0          sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels
15     pol rev B, release 1.0    sign-off      +44.3 (969.69)  0      +10.4  0         0     25,229  OPEN: mutants
15     top rev B, release 1.0    sign-off      +48.2 (969.69)  0      +10.5  0         0     39,834  OPEN: levels
16     pol rev C, ECO            sign-off      +43.2 (969.69)  0      +9.2   --        0     25,231  OPEN: mutants, record
16     top rev C, ECO            sign-off      +47.3 (969.69)  0      +10.3  --        0     39,842  electrical, then enable buffers
16     pol, release 1.1          sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
16     top, release 1.1          sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels
16     pol rev B, release 1.1    sign-off      +44.3 (969.69)  0      +10.4  0         0     25,229  OPEN: mutants
16     top rev B, release 1.1    sign-off      +48.2 (969.69)  0      +10.5  0         0     39,834  OPEN: levels
16     pol rev C, release 1.1    sign-off      +43.2 (969.69)  0      +9.2   0         0     25,231  OPEN: mutants
16     top rev C, release 1.1    sign-off      +47.2 (969.69)  0      +10.3  0         0     39,842  OPEN: levels; SRAM +5.7 ps
17     pol rev D, stage          sign-off      +42.9 (969.69)  0      +9.2   --        0     25,530  OPEN: mutants, record
17     top rev D, stage          sign-off      +47.2 (969.69)  0      +10.3  --        0     40,336  OPEN: levels, record
17     pol rev D, release 1.2    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants
17     top rev D, release 1.2    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels
18     pol rev E, stage          partial       +42.9 (969.69)  0      +9.2   --        0     25,530  bench groups not run
18     top rev E, stage          partial       +47.2 (969.69)  0      +10.3  --        0     40,336  bench groups not run
18     pol rev E, release 1.3    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants
18     top rev E, release 1.3    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels
19     pol, patience 10, 100, 4  mutants only  --              --     --     --        --    --      proof limits unchanged
19     pol, release 1.4          sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
19     top, release 1.4          sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels
19     pol rev B, release 1.4    sign-off      +44.3 (969.69)  0      +10.4  0         0     25,229  OPEN: mutants
19     top rev B, release 1.4    sign-off      +48.2 (969.69)  0      +10.5  0         0     39,834  OPEN: levels
19     pol rev C, release 1.4    sign-off      +43.2 (969.69)  0      +9.2   0         0     25,231  OPEN: mutants
19     top rev C, release 1.4    sign-off      +47.2 (969.69)  0      +10.3  0         0     39,842  OPEN: levels; SRAM +5.7 ps
19     pol rev D, release 1.4    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants
19     top rev D, release 1.4    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels
19     pol rev E, release 1.4    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants
19     top rev E, release 1.4    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels
20     pol rev E, stage          sign-off      +42.9 (969.69)  0      +9.2   --        0     25,530  OPEN: mutants; M1 to M3
20     top rev E, stage          sign-off      +47.2 (969.69)  0      +10.3  --        0     40,336  OPEN: levels; M1 to M3
20     pol, release 1.5          sign-off      +73.3           0      +9.5   0         0     25,223  OPEN: mutants
20     top, release 1.5          sign-off      +73.8           0      +9.5   0         0     39,832  OPEN: levels
20     pol rev B, release 1.5    sign-off      +44.3 (969.69)  0      +10.4  0         0     25,229  OPEN: mutants
20     top rev B, release 1.5    sign-off      +48.2 (969.69)  0      +10.5  0         0     39,834  OPEN: levels
20     pol rev C, release 1.5    sign-off      +43.2 (969.69)  0      +9.2   0         0     25,231  OPEN: mutants
20     top rev C, release 1.5    sign-off      +47.2 (969.69)  0      +10.3  0         0     39,842  OPEN: levels; SRAM +5.7 ps
20     pol rev D, release 1.5    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants
20     top rev D, release 1.5    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels
20     pol rev E, release 1.5    sign-off      +42.9 (969.69)  0      +9.2   0         0     25,530  OPEN: mutants; M1 to M3
20     top rev E, release 1.5    sign-off      +47.2 (969.69)  0      +10.3  0         0     40,336  OPEN: levels; M1 to M3
21     pol and top benches       RTL bench     --              --     --     --        --    --      ring bounds hold
=====  ========================  ============  ==============  =====  =====  ========  ====  ======  ==========================
