flow-2: placement at the real clock
===================================

With soft blockages the place stage completed. Setup repair took the SS
corner from -103.7 ps to +1.0 ps by 58 threshold swaps, and after the final
legalization the report read WNS -5.3 ps and TNS -5.7 ps, inside the 44 ps
(5% of 889 ps) allowed at placement. Global routing as an estimate had no
overflow at 23.8% average use (M2 38%, M3 41%).

The flow checks on this database then failed in two ways.

- 12,894 supply pins were on no net. They belonged to the buffers that
  timing-driven global placement inserts, which come after the power grid's
  ``global_connect``. Both placement stages now run ``global_connect``
  before they write their database.
- The constraint check passed without having read the SDC: the command ran
  inside ``with_output_to_variable``, where the file name's variable was not
  visible, and the error was swallowed. The check then reported 774 inputs
  without an input delay in ``check_setup``. The checks now run each
  captured command through a procedure that adds any error to the captured
  text, so a command that cannot run fails the check.
