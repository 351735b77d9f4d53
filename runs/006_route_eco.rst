006 Routed partition and the first ECO round
============================================

``make field-final`` after run 005: route, repair on global routes, fill,
detailed route, then the ECO step on extracted parasitics.

.. code-block:: text

   route: 0 violations after detailed routing
   route: the 3 reserved M6 bands are free
   eco: routed, SS: setup 44.2, hold 10.3, hold with scan_en free 10.3 (ps)
   eco: routed, FF: setup 297.4, hold 6.8, hold with scan_en free 6.8 (ps)
   eco: left after routing: hold/FF
   eco: round 1 rerouted 102 nets
   eco: round 1, FF: setup 286.7, hold 14.8, hold with scan_en free 14.8 (ps)
   eco: 0 routing violations

The worst hold at FF after routing was the root SRAM's address from the
field register (6.8 ps), a short leg where padding belongs. One ECO round
added 46 hold buffers, routed 102 nets again and left nothing under the
10 ps margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at FF (ps)
     - Router violations
     - Cell area (um2)
   * - routed
     - +44.2
     - +6.8
     - 0
     - 1,224
   * - after ECO round 1
     - +44.2
     - +14.8
     - 0
     - 1,228

The figures come from the flow's own extraction with the platform's rules,
and rest on the typical-only SRAM views, so they are estimates until the
sign-off run reads them.
