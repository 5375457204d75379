Keep-out DRC of the release 2.0 layout
======================================

The sign-off run of release 2.0 (run r24) judged 87 of the die's 432 deck windows and does not say which, so the monitor's keep-out and its corridor may have gone unchecked. The flow's KLayout deck, the kit's ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, was therefore run on a clip of run r24's GDS over both regions, as it was for run r16. The GDS is ``build/flow/views/dsd_slice.gds`` of run r24 (commit e9d4f98), read in place.

The keep-out spans x 86.110 to 100.110 um and y 100.424 to 114.424 um, and the corridor x 92.110 to 94.110 um from the keep-out's north side to the die's north edge at y = 179.040 um. The clip is r16's box, x 80 to 107 um and y 96 to 179.04 um, which leaves at least 6 um around the keep-out and ends at the die edge. It was cut by KLayout's ``Layout.clip``, which keeps the cells inside whole and cuts those that cross the box into new cells, and the deck was run on it unchanged::

   $PYTHON_EXE -c "import klayout.db as db; layout = db.Layout(); layout.read('dsd_slice.gds'); top = layout.top_cell(); clip = layout.cell(layout.clip(top.cell_index(), db.DBox(80, 96, 107, 179.04))); top.prune_cell(); clip.name = 'dsd_slice'; layout.write('r24_keepout_clip.gds')"
   taskset -c 8-11 klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=$PWD/r24_keepout_clip.gds -rd report_file=$PWD/r24_keepout_clip.lyrdb

The deck sets eight threads, so ``taskset`` held it to four cores beside other jobs. The clip took 5 s, and the deck 14 min 53 s at a peak of 2.2 GB (r16: 21 min).

Result
------

The deck put no marker of a judged rule inside the keep-out or the corridor, nor anywhere else in the clip away from its cut edges. Its 6,826 markers of 42 judged rules all lie within 0.028 um of the clip's west, east or south edge, where the clip cuts cells, wells and wires (GCUT.AUX.2 2,312, LIG.GATE.AUX.1 1,942, WELL.GATE.EX.1 614 and so on). Inside the two regions it marked only rules that stock blocks also break, which signoff does not judge:

===========  ========  ========  ================================================
rule         keep-out  corridor  where
===========  ========  ========  ================================================
M8.S.6       0         238       M8 rails that cross the corridor
M8.S.7       24        0         the fingers' M8 bars against the rails beside them
M8.S.8       52        238       M8 rails and bars
V7.M8.AUX.2  1         0         a V7 cut between a finger and its bar
M1.S.2       0         1         cells under the corridor
M1.S.6       0         4         cells under the corridor
V1.S.4       0         3         cells under the corridor
LIG.S.4-5    0         1         cells under the corridor
===========  ========  ========  ================================================

The rest of the clip holds 242 such markers (V1.S.4 90, M1.S.6 67, M4.S.5 56 and seven more rules), and 300 more lie on the cut edges. A marker counts in a region when its box overlaps the region. The deck runs in deep mode, so a marker found inside a cell is reported in that cell's own coordinates, which puts it near the origin. Each was placed in the die through the report's cell references before it was sorted, which is how r16 found judged markers "in the coordinates of a cell near its origin". One output of the deck has a blank name and the description of M1.S.2, and is counted as M1.S.2.

Note that the deck reads datatype 0 of each layer alone. The GDS carries its pin shapes on datatype 2 (M4, M5 and M9) and its labels on datatype 251, and has no datatype 16. The clip holds no pin shape, because the slice's pins lie on the die edges outside it, so nothing that the deck should check was left unread.

Not run
-------

The clip was not judged by signoff, whose deck draws its own windows, and the markers on the clip's cut edges were not checked one by one beyond their distance from the edge. The clip command is not a target of the project's makefiles.
