Tile placement after the full-flag and row-flag lookups
=======================================================

``make tile-dplace`` at commit 5b8b4c3 (8 threads, 28.5 minutes) placed the
tile with both full-flag lookups registered a cycle ahead (commits 8296a40
and 5b8b4c3). The run before it, at 8296a40, read -112.0 ps at detailed
placement with TNS -60.3 ns, almost all of it on the activation stage's
lookup that 5b8b4c3 then moved behind a register.

::

   3_global_place.rpt    worst slack max -215.94
   3_detailed_place.rpt  worst slack max -221.80    tns max -4935.17
   Startpoint: u_seq/query_row[2]$_DFFE_PP_
   Endpoint: u_seq/candidate_word[0]$_DFFE_PP_
   Design area 9766 um^2 56% utilization.
   make vt-count: RVT 58022 (100.0%), LVT 4, SLVT 0 of 58026 placed cells

Both lookup loops through the 256 activation flags are gone, and TNS fell
from -60.3 ns to -4.9 ns. The worst path is now the third loop of the same
kind: the candidate's row selects two of the drain controller's 128 row
flags (waiting to drain, marked by a last-pass issue), the flags decide the
issue, and the issue chooses the next candidate. It was hidden behind the
other two, and the look-ahead of 8296a40 made the decision after it deeper.
The picture shows the drain controller placed in the north-east corner,
away from the sequencer at the west edge, so the loop also crosses the
tile.

This misses the 5% target (-62 ps). The next change registers the row-flag
lookup a cycle ahead in the same way, with a bypass for a row marked at the
same edge, and keeps the drain controller's row flags beside the
sequencer. The best tile figure so far is -67.0 ps (run tile-place-issue,
commit 7df59da).

Commit 7abe2cf then registered the row-flag lookup a cycle ahead, and
``make tile-dplace`` (12 threads, 22 minutes) placed it::

   3_global_place.rpt    worst slack max -223.07    tns max -342.60
   3_detailed_place.rpt  worst slack max -229.33    tns max -351.75
   Startpoint: u_seq/_4431_   (drain-hold state)
   Endpoint: u_seq/row_busy_ahead$_SDFF_PN1_

TNS fell from -4.94 ns to -0.35 ns, and the loop is gone: the path now
ends at the look-ahead register. It is still one deep cone, because the
look-ahead address is chosen by the issue decision, which itself settles
after about 770 ps (the drain-hold and credit logic), and the 128-to-1
lookup follows it. The next change looks up both possible next rows (the
same row and the one after, or the next pass's base) in parallel and lets
the issue decision select between the two registered results, so the
lookup no longer waits for it.
