RC fit on the frozen layouts
============================

``make check-rc-fit`` on 2026-12-20 at 20:15 on the layouts of 82e1281 (the
524-row slice and the top built on it), with the fitted table of run 08.

.. code-block:: text

   rc fit: build/rcfit/check/slice: 1000 endpoints, max |delta| 47.5 ps,
           mean |delta| 14.3 ps, mean delta +11.7 ps, limit 25 ps: FAIL
   rc fit: build/rcfit/check/top: 1000 endpoints, max |delta| 49.7 ps,
           mean |delta| 9.5 ps, mean delta +5.5 ps, limit 25 ps: FAIL

The fit that met 25 ps on the layouts it was fitted on (23.5 and 20.6 ps)
does not carry over to the frozen ones. The mean difference on the slice is
now +11.7 ps, so the global-route estimate is pessimistic by a steady
amount on the new layout, on top of the spread. The likely causes are the
changes since the fit: the macros' own M5 straps, which take tracks over
every macro, the port buffers and hold cells of the ECO, and the top's M7
straps at half their old pitch. A refit on the frozen layouts, and a check
that it holds on a layout built with it, remain to be done. The item stands
open with these figures.
