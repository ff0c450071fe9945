Tolima-OCT implementation plan
==============================

Slice partition ports
---------------------

Every slice input and output is registered at the slice pin, and every spine signal to or from a slice is
registered at a station beside the slice. The slice runs on its own gated branch of ``core_clk``.

=============== ===== ====== ==============================================================================
port            dir   width  protocol
=============== ===== ====== ==============================================================================
``core_clk``    in    1      the slice's gated branch of the core clock
``rst_n``       in    1      synchronous reset, active low, from a spine register
``busy``        out   1      high while the slice clears, holds anything in its queues or pipeline, has an
                             output credit outstanding or has a configuration access open
``in_valid``    in    1      a descriptor in this cycle. The spine sends one only against a credit
``in_desc``     in    125    descriptor bits 127:3, so ``in_desc[5:0]`` is the local domain
``in_credit``   out   1      one-cycle pulse for each descriptor that leaves the input queue, bypassed ones
                             included. After its clear the slice sends eight pulses, its initial credits
``out_valid``   out   1      a record in this cycle. The slice starts with eight credits after reset
``out_rec``     out   93     record without ``domain[2:0]``: [5:0] local domain, [21:6] first_seq,
                             [28:22] count, [35:29] slot, [67:36] bytes, [91:68] cookie, [92] error
``out_credit``  in    1      one-cycle pulse for each record that leaves the spine's return station
``cfg_req``     in    1      one-cycle pulse, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid with it.
                             No new request before the acknowledge
``cfg_we``      in    1      write when high
``cfg_addr``    in    8      register offset in the slice space
``cfg_wdata``   in    32     write data
``cfg_ack``     out   1      one-cycle pulse, with ``cfg_rdata`` valid in the same cycle
``cfg_rdata``   out   32     read data
``scan_en``     in    1      scan shift enable
``scan_in``     in    4      chain inputs
``scan_out``    out   4      chain outputs
=============== ===== ====== ==============================================================================

The spine forms the full record as ``{out_rec[92:6], out_rec[5:0], slice}``, so that ``domain[2:0]`` is the slice
index. Scan ports stand in the RTL with ``scan_out`` tied low. The chains are inserted and stitched in the layout.
