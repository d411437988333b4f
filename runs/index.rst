.. ===========================================================================
.. index.rst                    Implementation runs of the cell searcher
.. ===========================================================================

#########
Run table
#########

Every run below was made with the committed scripts on the full-size RTL.
Timing is setup at the slow corner (ss, 1.60 V, 100 C) in the functional
mode with 5% derates and placement parasitics. Hold and DRC need a routed
database, which no run has reached yet.

=====  =========  =====  ========  ===========  ========  ========  ====  ========  ===  ============  ======
Run    Stage      Lanes  Mapping   Synthesized  Placed    WNS (ns)  TNS   Overflow  DRC  Std area um2  Record
=====  =========  =====  ========  ===========  ========  ========  ====  ========  ===  ============  ======
R1     placement  4      delay     64,849       72,767    +1.656    0     0         --   484,637       r01
R2a    placement  4      area      41,932       51,446    -6.266    -316  0         --   452,479       r02
R2b    synthesis  3      area      36,763       --        --        --    --        --   --            r02
R3     placement  3      delay     55,925       62,708    +2.275    0     0         --   428,890       r03
=====  =========  =====  ========  ===========  ========  ========  ====  ========  ===  ============  ======

Standard-cell area is the design area that placement reports less the
1,525,728 um2 of the eight macros, with taps and repair buffers included.
