siderite-mser documents
=======================

siderite-mser is the streaming max-tree and MSER region extractor of a
machine-vision camera SoC, one hard block of four engines in two levels in
IHP SG13G2 at 160 MHz.

* `Specification <specification.rst>`_: function, pipeline, memories, clocks
  and resets, test, floorplan, supply grid and timing budgets
* `Interface <interface.rst>`_: ports, streams, beat formats, register ring,
  resets and the test access port
* `Integration notes <integration.rst>`_: supply taps, clocks, port timing,
  reset and ring sequences, BIST, hand-off views
* `Design review <design_review.rst>`_: findings on the plan, their fixes and
  coverage
