Run 003: four staging entries
=============================

With ``STAGE_ENTRIES`` = 4 (35,597 synthesized cells, 5,791 um2) the outline
grew to 155.36 x 233.01 um, and the worst slack after detailed placement fell
to -25.4 ps. The worst path was a crossing, not a core path:

::

   Startpoint: u_regs.request_index[3]  (hclk)
   Endpoint:   u_regs.response_data[22] (core_clk)
     ... OA332x1, OA331x1, AND5x1, OAI22x1 ...
   700.00   max_delay
   -24.30   library setup time
   slack -25.4 ps (VIOLATED)

The core decoded the register index straight from the ``hclk`` register, so
the 700 ps crossing bound covered the whole read multiplexer. The fix copies
the index, direction and write data into core registers, enabled by the
synchronized request toggle, and decodes from those one cycle later. The
crossing then ends on plain registers, as the crossing scheme expects.
