Partition port budgets
----------------------

``vrf_simd`` is hardened alone, so each of its ports is given a delay that stands for the
part of the 1250 ps cycle spent outside it. The delays are counted from the mean clock arrival
at the partition's registers, and they are the same for the four instances. Where the
instances differ, the budget is set for the one that is farther from the top's logic, which is
the partner that is reached through the other partition's relay.

The top's own port budgets (issue 625 ps, operands 440 ps, results 500 ps, memory and LDS
680 ps) are the outside world's share at the top's ports. The issue, return and store paths
end or start at top registers (the issue register, the report registers, the row return bus
register and the store output buffers), so only the operand and result budgets reach the
partition directly.

Allowances
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - allowance
     - ps
   * - clock to output of a top register
     - 60
   * - top wiring and port buffers between a top register or port and the partition
     - 100
   * - relay through the partner partition (pin to pin)
     - 400
   * - between the pins of two abutting partners
     - 10
   * - setup of a top register
     - 30
   * - top store arbiter or return handshake, with its setup
     - 150

Budgets
~~~~~~~

Input delays are the latest arrival at the pin. Output delays are the time that the outside
needs after the pin.

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 46

   * - ports
     - dir
     - ps
     - derivation
   * - ``iss_*`` and ``dbg_*`` inputs
     - in
     - 570
     - 60 + 100 + 400 + 10, through the west partner
   * - ``iss_*`` reports, ``dbg_ack``, ``dbg_err``, ``dbg_rdata``
     - out
     - 540
     - 10 + 400 + 100 + 30, through the west partner
   * - ``opd_*``
     - out
     - 540
     - the top's 440 + 100
   * - ``res_*``
     - in
     - 600
     - the top's 500 + 100
   * - ``ret_*`` inputs
     - in
     - 570
     - 60 + 100 + 400 + 10, through the east partner
   * - ``ret_ready``, ``st_*`` outputs
     - out
     - 660
     - 10 + 400 + 100 + 150, through the east partner
   * - ``st_ready``
     - in
     - 570
     - 60 + 100 + 400 + 10, through the east partner
   * - ``rst_n``, ``simd_id``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 160
     - 60 + 100
   * - ``scan_out``
     - out
     - 130
     - 100 + 30

Every input has a minimum delay of 0 ps, and every output a minimum delay of 0 ps. Each input
is driven by ``BUFx4_ASAP7_75t_L``, the clock too, and each output carries 5 fF, as at the
top. Mode ``shift`` keeps the same delays against its 10 ns period.

Relay feedthroughs
~~~~~~~~~~~~~~~~~~

A relay path has no register, so its input and output delays together leave it the rest of the
cycle, at least 400 ps. The output delay of a relay is the time that the partner needs after its
own pin of the same packed index, and the input delay is the arrival from the top or from the
partner. The clock uncertainty (40 ps) is charged once on each path, where the partner or the
top captures it, so it is taken out of the relay's output delay.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - path
     - in (ps)
     - out (ps)
     - relay (ps)
     - derivation
   * - ``rly_iss_in`` to ``rly_iss_out``
     - 160
     - 650
     - 400
     - from the top's issue register, to the partner's 570 ps issue input
   * - ``rly_rep_in`` to ``rly_rep_out``
     - 680
     - 90
     - 440
     - from the partner's 540 ps report output, to a top register
   * - ``ret_*`` to ``rly_ret_out``
     - 570
     - 240
     - 400
     - see below
   * - ``rly_ret_ready_in`` to ``rly_ret_ready_out``
     - 560
     - 210
     - 440
     - from the partner's 660 ps ``ret_ready``, to the top's handshake
   * - ``rly_st_in`` to ``rly_st_out``
     - 560
     - 210
     - 440
     - from the partner's 660 ps store output, to the top's arbiter
   * - ``rly_st_ready_in`` to ``rly_st_ready_out``
     - 160
     - 650
     - 400
     - from the top's ``st_ready`` register, to the partner's 570 ps input

The return bus enters the relaying partition on the same ``ret_*`` ports that its own holding
register reads, so the input delay is the far partner's 570 ps. In the relaying partition the
bus arrives at 160 ps and must leave by 560 ps for the far partner, which is 400 ps through.
The output delay of ``rly_ret_out`` is therefore cut to 240 ps, which keeps the same 400 ps
from the 570 ps input delay.

The first placements held the relays to 300 ps, and every failing endpoint was a relay output:
a buffered feedthrough across the 310 um partition took about 370 ps at the slow corner. The
partner's side of the same paths starts or ends at a register beside the pin, so 100 ps was
moved from the partner's share to the relay. The partner's inputs keep 640 ps for the issue
decode and the return holding register, and its registered outputs 550 ps or more.
