r132: case settings_only, the stream-loss timeout loaded by a scan settings packet alone
========================================================================================

The configuration unit loads the stream-loss timeout from the staged first payload word when a scan
settings packet commits. RTL that took the load in every cycle but that of a settings commit
(``tests/cases/settings_load_any_commit.sed``) passed every CI step at d81a6e4: no bench run sent a
map, gamma or gain packet after a settings packet that set a nonzero timeout.

Case ``settings_only`` (``tests/settings_only_test.svh``, seed 14, 8.333 ns) runs in the simulator on a
copy of the testbench that holds it, since the testbench's files are locked. After bring-up with a
timeout of 0 and the display on, it loads a timeout of 1 a refresh after the frames stop, then sends
a map, a gamma and a gain packet whose first payload words hold 0 in bits ``[15:8]``, and an unblank.
On the RTL (``make bench-settings-only``) the case passes, the display going dark at the next boundary
(model count 3). On the faulty RTL (``make bench-settings-load-bad``) the display keeps shifting there,
and the run ends in ``BENCH FAIL (3 errors)``, the first two ``ERROR display kept shifting at a display
refresh boundary where the stream is lost`` and ``ERROR settings_only: display shifting after the
boundary``.

r132 ran ``.ci/run`` in a clean clone of 5cc96ec with an empty ``HOME``: ``ci: 16 passed, 0 failed`` in
7.8 minutes, the sign-off command's coverage and mutant checks passing (lock not applicable there, since
no locked limits stand beside the clone). The lock check passed in the work tree at the same commit.
The case runs on the RTL only, not on the netlists, and the layout r126 is unchanged.
