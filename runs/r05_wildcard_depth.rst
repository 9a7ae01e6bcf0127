Wildcard list depth
===================

The wildcard list depth is the one size lever that the specification leaves
open, between 12 and 24 entries, and the planned size is about 48,000 placed
instances. Synthesis was run on the same RTL at three depths with the
project's synthesis script, four threads and the functional constraints.

=====  ===================  ==============  ===============================
Depth  Synthesized cells    Registers       Cell area (um2)
=====  ===================  ==============  ===============================
12     30,531               8,530           13,271 with macros
16     32,755               8,970           13,725 with macros
24     36,343               9,718           14,021 with macros
=====  ===================  ==============  ===============================

Placement adds about 10% to the synthesized count at depth 16 (32,755 to
36,067 placed cells in the placed timing run), so depth 24 is expected to
give about 40,000 placed cells. That is still below the planned 48,000, and
it is the nearest that the accepted range reaches, so ``WILDCARD_DEPTH`` is
set to 24. The depth bounds only the number of outstanding wildcard posts.
The synthesis estimate still meets 1,250 ps at depth 24, and its latest path
is in the commit stage's sequence-window counts, not in the wildcard compare.
The placed count at depth 24 is recorded by the next layout run.
