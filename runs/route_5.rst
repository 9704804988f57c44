route-5: detailed routing with the M8/M9 grid
=============================================

The rebuild with grid F of run grid-2 (frozen RTL, the flow of clean-1 otherwise) reached global
route with no overflow and started detailed routing at the pinned 11 threads. The run was stopped
after its second pass, since it could not finish within the working session and the grid was changed
for the next rebuild, so it gives the router time of two passes and the cause of its slowness, not a
routed layout.

Router time
-----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Clean-1 (1.0 grid)
     - Route-5 (grid F)
   * - 0
     - 28.4 min (4 h 50 min of CPU), 17,629 markers
     - 48.1 min (8 h 13 min of CPU), 18,015 markers
   * - 1
     - 42.5 min, 2,314 markers
     - 61.2 min (10 h 37 min of CPU, against 7 h 14 min), 2,628 markers

The markers of pass 0 have the same kinds and layers in both runs (M6 metal spacing 2,323 against
2,258, M2 end-of-line keep-out 4,095 against 3,916), but the router needed 1.7 times the CPU time for
them. A CI run shared the machine's other 4 cores for 30 of the 48 minutes, which stretches the wall
time but hardly the router's own CPU time. The router does its work
against every fixed shape in each region, and grid F puts far more of them on M5 to M7 than the 1.0
grid did: every crossing of a macro supply pin with an M9 strap has 12 single-cut stacks with a pad
of their own on M5, M6 and M7, about 71,000 columns in all, where the 1.0 grid had one or two cuts at each
crossing of a pin with an M7 link. The banks have about 70,000 of those columns, and the crossbar's
wires cross the banks on M5 to M7.

The next rebuild therefore gives a bank crossing 6 stacks at a pitch of 0.228 um (about 36,000 columns
in all) and keeps 12 for the register files, which draw five times a bank's current per pin. At about
40 uA per bank crossing, 6 stacks of 46 ohm drop 0.31 mV. A trial with 4 stacks (about 24,000
columns) raised the drop at the hold queue to 1.673%, too close to the aim of 1.7% (run grid-2).

After pass 1, 902 of the 2,628 markers were M6 metal spacing, and 900 of those were against a supply
net: the M6 pads of the rail stacks, as they were the M6 pads of the link stacks in clean-1 (888 of
889). Those pads are where the later passes of both runs spend their time.

Where the last markers of clean-1 lay
-------------------------------------

The router's report after clean-1's pass 3 (``5_2_route_drc.rpt-3.rpt``) held the 90 markers that
pass 4 took 43 minutes to clear. 64 of them were M6 metal spacing, all between x 99.6 and 115.8 um
and y 60 and 144 um, the middle of the crossbar. 12 of those 64 were against a supply net, the M6 pads
of the 1.0 grid's link stacks, and 52 between two signal nets. After pass 1, 888 of clean-1's 889 M6
markers were against a supply net.

Not checked
-----------

The routed layout of grid F, its later passes and its sign-off were not reached. The change of the
bank stacks is judged on the grid alone (DRC deck and sign-off ``ir`` on clean-1's layout, run grid-2)
and has not been routed.
