Area recovery at the top
========================

Release 1.0 (clean run C2) placed 51,629 cells in 862,480 um2 at the top.
Of these, 7,146 were tie cells, 2,011 hold buffers, 5,526 repair buffers
and 2,528 antenna diodes. The runs below take the same RTL (6471645), the
same tile (B5, rebuilt in T33 with a netlist, DEF and SPEF equal to C2's
apart from their dates) and the same outline and pins, and change only how
the top's cells are put in.

Hold buffers of C2
------------------

``make -C tests/flow hold-buffers`` on C2's stage databases and sign-off
netlists and parasitics (fast corner, ``func``) splits the 2,011 hold
buffers into 1,739 chains. By stage: 1,091 from the repair after the tree,
231 from the repair after global routing and 689 from the change and its
hold stage together (C2 kept no database between the two; the hold
stage's log counts 11 of them). The largest groups::

    capture                launch           chains  cells   tree    grt  ...  both  spare  launch clock (ns)    capture clock (ns)   slack without (ns)
    u_window_queue SCD     u_window_queue      404    404    150     66  ...   188    234  1.104/1.222/1.320    1.136/1.324/1.394    -0.124/0.048/0.159
    u_window_queue D       tiles               226    229    145     84  ...     0     62  1.077/1.114/1.195    1.210/1.299/1.382    -0.166/-0.020/0.121
    u_row_buffer SRAM      u_pixel_input       131    199    116      2  ...    81      0  1.112/1.179/1.382    1.148/1.178/1.184    -0.387/-0.162/0.016
    u_dot_lut SRAM         u_cfg                70    181     47      0  ...   134      0  0.903/1.022/1.264    1.160/1.160/1.160    -0.686/-0.381/-0.067
    u_ellipse SCD          u_ellipse           162    162     34     24  ...   104    118  1.061/1.128/1.317    1.104/1.178/1.324    -0.075/0.066/0.156
    u_pixel_input D        port                109    151    151      0  ...     0      5  -                    1.153/1.430/1.443    -0.359/-0.171/0.097
    u_result_buffer SRAM   u_ellipse            65    131    118      2  ...    11      1  1.101/1.126/1.175    1.158/1.158/1.158    -0.394/-0.372/0.080
    u_pixel_input SCD      u_row_buffer         81     93     85      2  ...     6     25  1.120/1.250/1.344    1.159/1.429/1.443    -0.196/-0.019/0.284

Spread columns give least, median and most. We read four causes from the
table:

- Over-repair. 816 cells sit in chains that keep 0.03 ns of hold without
  them at sign-off. The repairs after the tree and after global routing
  work to 0.08 ns of margin on estimated parasitics, the change to 0.1 ns,
  and the change's branch steps then move the clocks that those repairs
  saw. A hold buffer is about 0.25 ns at the fast corner (median of all
  chains), so a chain that needs 0.05 ns still gets a whole cell.
- SRAM inputs. The macros' input hold time is some 0.3 to 0.4 ns at the
  fast corner, against a clock lead of 0.1 ns (``TOP_SRAM_CLOCK_LEAD``):
  511 cells in the three largest SRAM groups, none of them spare.
- The pixel input's registers. ``u_pixel_input.wr_data`` is the latest
  sink of ``clk`` (1.346 ns at the fast corner, clock check of C2), and
  the change's branch window ends there. Its port registers need 151
  cells against ``pix_tdata`` and its scan data inputs 93 more.
- The window queue against the tiles. The queue captures the tiles'
  outputs 0.185 ns (median) after the tiles' registers launch them, and
  226 chains lack 0.02 ns (median) without their cell.

Scan data inputs (``SCD``) hold 951 of the 2,011 cells and 582 of the
spare ones: the scan chains are stitched in placement order before the
tree, and the Liberty checks hold at ``SCD`` in both modes.

With the clocks of C2, chains that lack hold without their cells need at
least 1,194 cells at 0.25 ns a cell (930 chains), so the target of 1,000
hold buffers needs the clocks themselves changed, not only the repair.
