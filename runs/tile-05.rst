Tile run 05: signed off and recorded
====================================

Run 05 is the tile of commit ``562492c``, in which the route, fill and ECO
stages stop on any router marker or antenna violation. The rebuilt layout was
the same as in runs 02 to 04. The whole sign-off ran with ``--record`` on a
busy machine and took 21 minutes:

.. code-block:: text

   SIGNOFF PASS minotaur_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults, record

Its figures replace those of run 03 in ``runs/signoff.csv``. Only power moved,
from 2.8728 to 3.0767 mW, because of the bench change described in run 04.
The full list of lines is in ``pictures/tile-05-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 05
   * - Setup slack, SS and TT
     - 0
     - +43.9 ps and +141.0 ps
   * - Hold slack, FF
     - 0
     - +11.3 ps
   * - Clock slew at TT
     - 60 ps
     - 24.1 ps
   * - Clock skew and latency at SS
     -
     - 30.6 ps and 240 ps
   * - Router and DRC violations
     - 0
     - 0 and 0
   * - IR drop
     - 0.8%
     - 0.09%
   * - Power at SS, workload
     -
     - 3.08 mW
   * - Cells, area, utilization
     - 52,000 cells
     - 20,329 placed, 3,036 um2, 60.8%

As a check of the flow's own timing, the ECO stage was run once more in a
scratch folder on the parasitics of this sign-off run. It found nothing to
repair and read the tile as follows.

.. list-table::
   :header-rows: 1

   * - Slack
     - Flow's extraction
     - Sign-off's extraction, flow's timer
     - Sign-off
   * - Setup, SS
     - +35.9 ps
     - +40.3 ps
     - +43.9 ps
   * - Hold, FF
     - +11.6 ps
     - +11.3 ps
     - +11.3 ps

The flow's own setup figure is the more cautious one by 8 ps. Its hold figure
is 0.3 ps kinder than sign-off's, which the flow's hold margin of 12 ps
covers.
