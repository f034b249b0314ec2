.. ===========================================================================
.. rc_correlation_split.rst : length and unit parts of the RC estimate error
.. ===========================================================================

============================
RC Correlation, Error Split
============================

1 Split
=======

Three attempts at the RC correlation target changed only the layer
values (platform values, values fitted per layer, the fitted values
adopted by the flow), and ended at 7.6% median and 19.6% at the 90th
percentile against 5% and 15%. This run splits each net's error on the
6,432 nets routed over 100 um of the clean build of commit 29cbe51 into
two factors. The length part is the estimate's own wire length over the
routed length. The unit part is the estimate's capacitance per um of its
wire over the extracted capacitance per um of routed wire. A layer value
moves only the unit part. ``make closure-rc`` now reports the split
(scripts/closure/rc_correlate.tcl)::

    part                             nets   median     90th     bias  median, no bias  90th, no bias
    whole error                      6432     7.6%    19.6%    -1.1%             7.6%          20.2%
    length, estimate over routed     6432    19.3%    38.1%   +19.3%             6.9%          17.8%
    unit, estimate over extracted    6432    17.5%    27.4%   -17.2%             7.3%          17.7%

The estimate's wires are 19% longer than the routed ones, and the
fitted layer values are 17% under the extracted capacitance per um to
make up for it. With the bias of each part divided out, both parts still
scatter by about as much as the whole error. Layer by layer, with the
routed length on each layer from the final DEF, the split reads as
below. The unit part's floor is what the best value for each layer gives
on the routed lengths themselves.

======================================================== ======== ========
Part, flow layer values                                  Median   90th
======================================================== ======== ========
length, all layers                                       18.8%    38.2%
length, layer assignment alone                           2.4%     7.7%
length, bias divided out                                 7.3%     19.1%
unit                                                     17.1%    25.6%
unit, best value per layer (floor)                       6.7%     15.7%
unit, best value per layer and local wire density        5.2%     12.3%
======================================================== ======== ========

The length part is the larger. Layer assignment is a small share of it:
the global routes put 457 mm on met2 and 280 mm on met4 where the router
put 341 mm and 408 mm, and the two layers' extracted capacitance per um
differs by about 10%.

2 Cause
=======

The global routes are not long. Measured along their gcell paths, they
hold 1,467 mm on the compared nets against 1,494 mm routed, net by net
0.98 of the routed length at the median and 0.89 to 1.06 from the 10th to
the 90th percentile. The estimate makes 1,796 mm of them, 1.19 times the
routed length at the median and 1.06 to 1.38. A straight guide of 200 um
on met1 was estimated at 300 um. The stretch grows with the gcell usage
along the route, while the routed length does not, and the extracted
capacitance per um grows with it too. The compared nets are binned below
by the mean usage of the gcells that their global routes pass.

=============== ====== ======================== ========================= ================
Gcell usage     Nets   Estimate over guides     Routed over guides        Extracted, fF/um
=============== ====== ======================== ========================= ================
under 0.60      1,217  1.11                     1.00                      0.182
0.60 to 0.75    3,357  1.23                     1.03                      0.196
0.75 to 0.85    1,533  1.30                     1.04                      0.209
0.85 to 0.95    314    1.34                     1.04                      0.215
=============== ====== ======================== ========================= ================

So the estimate turns congestion into length that the detailed router
never lays, and the layer values turn it back into capacitance at a low
value per um. On average the two meet, since coupling rises with the
same usage, but net by net they do not. Detours round the overflow of
global_route_third.rst are not the cause: the 128 nets over 100 um
through the mouth of the strip above u_bank1 had a median error of 8.6%,
against 7.6% for all nets, and 8.6% again with the new shares.

3 Attempts
==========

Two estimates that the flow can choose in place of the present one were
judged on the clean build's global routes against the same extraction.
The run with the shares of global_route_third.rst went to GDS, and
``make closure-rc`` was run on it.

=========================================================== ======== ========
Estimate                                                    Median   90th
=========================================================== ======== ========
present estimate, flow layer values (29cbe51)               7.6%     19.6%
present estimate, values refitted                           7.5%     20.0%
gcell centres, values refitted                              9.9%     24.4%
kit extraction rules, no layer values                       7.5%     20.3%
present estimate, shares of global_route_third.rst          7.5%     19.7%
same, values refitted                                       7.4%     20.2%
=========================================================== ======== ========

The gcell centre estimate follows the global routes on met2 to met4, but
adds a stub on met1 from every pin to its gcell's centre (439 mm against
310 mm along the guides), which widens the spread. The estimate from the
kit's rules needs no fit (bias +0.9%), but keeps the stretched lengths.
The new shares left the split unchanged (length 19.6% and 38.1%, unit
17.6% and 27.4%).

4 Limit
=======

Even the lengths of the global routes' own gcell paths, with a value per
layer that rises with gcell usage and a term for the pin count, reach
only 6.6% and 17.7% in a least-squares fit. With the routed lengths in
their place, a value per layer gives 6.7% and 15.7%, and one that rises
with local wire density 5.2% and 12.3%. The target therefore needs the
routed length on each layer to within a few percent net by net, which
no estimate from the global routes gave on this layout. The best figure
is 7.5% and 19.7% with the flow's values.

5 Unchecked
===========

The two other estimates were not run through the flow, whose repairs
would then have seen other parasitics. The per-layer split, the usage
bins and the fitted bounds came from a one-off comparison of the route
guides and the final DEF, and are not part of ``make closure-rc``. Only
the slow corner with the max rules was judged.
