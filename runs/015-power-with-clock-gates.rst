Power with clock gates
======================

``make power`` ran on the layouts of record 014 (lane run 59, quad run 64, commit 14d0ef5), with the same
bench runs, scripts and settings as the baseline of record 012. Every run annotated 99.49% of the lane's pins
and every pin of the activity file was found in the netlist. Glitches are not counted, as in record 012. The
lane's sign-off ran beside it (``signoff run signoff/lane.toml -j 4``, ``build/signoff/lane-full``) and gave
its own power figure for func22 at TT: 13.51 mW, against 22.30 mW for release 1.0. That run had not ended
when this record was written.

Power in mW at TT, with each SRAM at 3 mW. Quad logic is the quad's netlist alone, without lanes and SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - release 1.0 (record 012)
     - with clock gates
     - change
     - aim
   * - lane
     - func22
     - 22.10
     - 13.58
     - -38.6%
     - at least 10% lower: met
   * - lane
     - func12
     - 9.76
     - 3.56
     - -63.6%
     - at least 25% lower: met
   * - lane
     - shift
     - 2.83
     - 2.61
     - -7.9%
     - none
   * - quad logic
     - func22
     - 9.62
     - 9.16
     - -4.8%
     - at least 10% lower: missed
   * - quad logic
     - func12
     - 5.27
     - 5.03
     - -4.6%
     - at least 10% lower: missed
   * - quad logic
     - shift
     - 1.94
     - 1.76
     - -9.3%
     - none
   * - quad with lanes and SRAMs
     - func22
     - 121.65
     - 87.32
     - -28.2%
     - none
   * - quad with lanes and SRAMs
     - func12
     - 68.30
     - 43.22
     - -36.7%
     - none
   * - quad with lanes and SRAMs
     - shift
     - 37.30
     - 36.22
     - -2.9%
     - none

At FF the lane draws 17.60 mW in func22 (28.63 in release 1.0), 4.62 mW in func12 (12.58) and 3.37 mW in
shift (3.65), and the quad 106.0, 48.9 and 39.8 mW (150.5, 81.1 and 41.1).

.. code-block:: text

    lane func22 at TT: 107154 of 107704 pins annotated (99.49%), activity without delays, so no glitches
    part        clock register     comb hold_port     sram  leakage    total
    own         9.808    1.617    1.708    0.435    0.000    0.011   13.579

The lane's clock network fell from 15.50 to 9.81 mW in func22 and from 7.85 to 2.28 mW in func12, where
both FEC paths stop. Its logic fell from 4.13 to 1.71 mW in func22, because the gated registers hold still
and so does the logic behind them. The hold and port cells fell from 0.47 to 0.44 mW, with the trimmed
receive chains of record 013.

The quad's own logic fell by under 5%, from its log's read register (``sram_log`` loads it only after a
read). The top gates no register group in these layouts (record 014), so its
aims are missed. Gates inferred from 8 bits would stop the register file's 852 bits in nearly every cycle,
about 1.3 mW at TT in func22 by the energies of ``scripts/gate_width.py``, which would meet both aims, but
the top's trees did not hold their targets with them in two attempts.
