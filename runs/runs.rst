Runs
====

==========  =====================  ==========  ===========  ===========  =====  ========  =====  ==========  ==========================
date        stage reached          WNS (ns)    TNS (ns)     hold (ns)    ovfl   DRC       cells  area (um2)  record
==========  =====================  ==========  ===========  ===========  =====  ========  =====  ==========  ==========================
2026-12-24  RTL, function checks   n/a         n/a          n/a          n/a    n/a       n/a    n/a         2026-12-24_function.rst
2026-12-24  placement (legalized)  -2.099      -8427.2      not run      n/a    not run   87419  35933       2026-12-24_place.rst
==========  =====================  ==========  ===========  ===========  =====  ========  =====  ==========  ==========================

Cells and area are at synthesis (macros included in the area). WNS and TNS
are at SS after placement with ideal clocks.
