Lane: first synthesis and alignment depth
=========================================

The lane RTL of commit 15d8b18 was synthesized at ``ALIGN_DEPTH`` 48, 64 and
96 with the MR constraints, SS Liberty of RVT and LVT cells, registers kept
one to one and in their own polarity. The counts below come from the run that
keeps the hierarchy, and the flat netlist that layout takes has the same
totals. The scan area counts every flop as the SDFH cell that replaces it.

Counts by unit
--------------

======================  =====  =====  ==========  =====  =====  ==========  =====  =====  ==========
unit                    depth 48                  depth 64                  depth 96
----------------------  ------------------------  ------------------------  ------------------------
\                       cells  flops  scan um2    cells  flops  scan um2    cells  flops  scan um2
======================  =====  =====  ==========  =====  =====  ==========  =====  =====  ==========
lane level               467     50      47.7      443     50      45.3      516     51      53.0
``u_fifo_hwck``          383    109      64.7      383    109      64.6      383    109      64.6
``u_fifo_rck0``          382    109      64.6      383    109      64.7      382    109      64.6
``u_fifo_rck1``          383    109      64.7      382    109      64.6      383    109      64.7
``u_host_write``         154     40      25.7      153     40      25.6      154     40      25.7
``u_host_read``          120     32      19.7      119     32      19.7      125     32      19.9
``u_pc0_write``         1439    663     336.3     1723    855     421.8     2501   1246     615.7
``u_pc1_write``         1445    663     336.4     1729    855     422.0     2493   1246     615.3
``u_pc0_read``          1379    545     296.1     1533    673     354.2     2165    946     496.1
``u_pc1_read``          1389    545     296.5     1548    673     354.8     2160    946     495.9
``u_host_generator``      54     31      13.3       56     31      13.5       56     31      13.5
``u_host_checker``       824    173     122.9      838    173     123.5      839    173     123.8
``u_dram_generator``      93     31      16.6       93     31      16.6       93     31      16.6
``u_dram_checker``       888    173     128.5      907    173     130.0      889    173     127.4
``u_registers``         1509    400     253.1     1530    400     254.5     1514    400     253.6
total                  10909   3673    2086.8    11820   4313    2375.4    14653   5642    3050.4
======================  =====  =====  ==========  =====  =====  ==========  =====  =====  ==========

At depth 64 the four alignment lines take 6,533 cells and 3,056 flops, the
FIFOs 1,148 cells, the PRBS units 1,894 and the register slave (tables and
``cfg_`` bus) 1,530. Of the 11,820 cells, 4,313 are flops (24 of them the
synchronizers' asynchronous-reset flops, which stay off the chains) and 1,936
are inverters, most of them behind the QN-only flops. The mix is 98.8% RVT,
1.2% LVT and no SLVT.

Choice of depth
---------------

Each 16 entries add about 650 flops. They add about 900 cells up to depth
64 and about 1,400 above it, where the entry address grows to 7 bits. No
depth in the allowed range comes near the 18,000 of the requirements: depth
96 gives 14,653. It also breaks the scan limit, because its 5,618 scan flops
need 19 chains of 300 and the lane has 16 chain ports (4,800 flops). The
deepest lane that fits 16 chains is about depth 76. The build keeps depth 64, which the
specification states, and the planned lane size is corrected to about 11,800
cells (2,375 um2 with scan flops) rather than filled up.

Not checked
-----------

Depths 72 and 80 were only synthesized from an uncommitted state of the RTL
(13,209 cells and 4,738 flops at 72), so they are left out of the table.
