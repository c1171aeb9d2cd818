Per-layer RC fit
================

Fitted on 2026-12-20 on copies of the routed slice (17:09) and the routed
top (17:29), with ``make rc-fit`` (650 s, four threads). The fit scales the
platform's per-layer R and C so that the slack of the 1,000 worst setup
endpoints at SS, timed on global-route parasitics, tracks the slack on
extracted parasitics.

.. list-table:: Global-route slack minus extracted slack, ps
   :header-rows: 1

   * - Layout
     - Platform RC: max / mean
     - Fitted RC: max / mean
   * - slice, 17:09 (fitted on)
     - 58.4 / 24.8
     - 23.5 / 5.0
   * - top, 17:29 (fitted on)
     - 63.8 / 20.1
     - 20.6 / 7.3
   * - slice, 18:15 (not fitted on)
     - 40.7 / 20.2
     - 18.3 / 4.8

The limit is 25 ps. The fit leaves 1.5 ps on the slice and 4.4 ps on the
top. About 830 of the top's 1,000 worst endpoints are output ports whose
long wires change layers between global routes; their difference moved
between 20 and 43 ps while the values were fitted, so a new top layout can
pass the limit. The check ``make check-rc-fit`` was seen to fail with the
platform values.
