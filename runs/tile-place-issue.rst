Tile placement after the stage-18 adder check
=============================================

``make tile-dplace`` at commit 7df59da (8 threads, 27.6 minutes) placed the
tile with the adder check moved to stage 18::

   3_global_place.rpt    worst slack max -64.86    tns max -2898.73
   3_detailed_place.rpt  worst slack max -67.01    tns max -2942.98
   Startpoint: u_seq/query_word[2]$_DFFE_PP_
   Endpoint: u_seq/query_word[4]$_DFFE_PP_

The accumulator no longer fails. The worst path is now the sequencer's
issue loop: ``query_word`` addresses the feeder's 256-to-1 lookup of the
full flags, the flag decides the issue, and the issue selects the next
``query_word``. About 20 gates of mux tree, decision and buffering sit in
one cycle.

Commit 8296a40 registers the lookup one cycle ahead. Each cycle the
lookup reads the word that the next issue will need (the same word while
waiting, the next one after an issue, or the first word of the next pass),
and the issue decision uses the registered flag. Under the interface's
ordering rules a word that reads as full stays full until its pass has
committed it, so the early read is safe, and a word that reads as not full
costs only a cycle of waiting that the fill would cost anyway. The bench's
figures did not change (255.32 MACs a cycle, latency 18).
