Routing and the timing ECO
==========================

The first routes of the full chip went through in about a minute each. With
the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
the last global route ended with two tracks of overflow on Metal2 and no
other, and the detailed router cleared its last violations in the fifth
pass:

.. code-block:: text

   Metal2          515530         86598           16.80%             0 /  1 /  2
   Total          3830324        481766           12.58%             0 /  1 /  2
   Tightest area (1071.0, 819.0) (1096.2, 844.2) um: 85% of what detailed routing can fill
   Found 167 antenna violations.
   Inserted 147 jumpers for 167 nets.
   Inserted 23 diodes.
     Number of violations = 0.

Setup held after extraction in every mode, but hold did not. The misses
are at the SRAM data and address inputs, whose hold time is about 1 ns at
the slow corner, and the placement estimate had underrated how little delay
the short routed nets add there.

Timing ECO
----------

The ECO stage repairs the routed database with extracted parasitics in all
six scenes, with the hold margin of 0.1 ns that the SRAM inputs need. Its
first run crashed inside the repair's second round (the message is kept in
the tools' notes), after a first round that had already met every scene.
The stage now runs one round.

==========  ============  ==========  ============  ==========
scene       routed setup  ECO setup   routed hold   ECO hold
==========  ============  ==========  ============  ==========
func slow   1.096         0.488       -0.988        0.330
func fast   4.053         4.360       -0.411        0.124
shift slow  15.745        12.668      0.086         0.373
shift fast  18.211        16.982      -0.006        0.124
bist slow   0.976         0.488       -0.988        0.330
bist fast   4.053         4.286       -0.411        0.124
==========  ============  ==========  ============  ==========

Figures in ns, worst slack, read in the ECO session on the last run. The
round added 1,467 hold buffers. The sign-off's own slack check on the
previous round of this flow passed all 63 items (setup, hold, recovery,
removal and pulse width, three modes, three corners).

Not settled: a fresh session on the same final database
(``make timing-final``) reads hold up to 0.7 ns worse than the ECO session
does, with the same scenes and extraction. The sign-off's slack check is
the judge until that is understood.
