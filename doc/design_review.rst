========================
Pyrite-ACI design review
========================

The plan was reviewed before design work by working concrete cases through
the requirements and the plan. R1 to R11 came from that review and R12 to
R16 from reading the plan against the same cases. R17 to R21 are faults
found in later design work, each with its failing case and the change that
followed. The tracking run then showed that subtraction made two of three
tones worse, by up to 11 dB, because the locator placed them 0.3 to 0.4
carrier off and the loop did not track position (R13, R14). Location and
tracking were redesigned with a fine stage in each slot, position tracked
through the phase step and subtraction only once settled, and the revised
plan was reviewed again in the same way, by working cases through the
requirements and the plan alone. R23 to R35 are that review's findings.
Release 1.1 changes the slot matching and assignment (R28, R29). Its
rule was reviewed the same way, from the requirements and the revised
plan alone, by working cases through it window end by window end. R37 to
R41 are that review's findings, and R42 to R44 came from building and
checking the rule. Release 1.2 adds a power test to the matching (R38)
and the subtraction guard to the slot loop (R30, R39), and handles frame
closing symbols (R33). R45 and R46 came from building and checking the
guard. The revised plan was then reviewed the same way, from the
requirements and the plan alone, by working cases through the changed
rules symbol by symbol and window end by window end. R47 to R55 are that
review's findings. Release 1.3 mends four faults that tests at the ports
of release 1.2 showed: the fine stage trusting pilots at the noise floor
(R26, extended), a late cut (R56), a start beyond the last carrier (R57)
and the guard's late stop (R58). The revised plan was reviewed the same
way, from the requirements and the plan alone, and R59 to R67 are that
review's findings. Release 1.4 lets outer pairs of pilots vote on the
side of a tone in the fine stage, bounds near by a reach set by the
partner's clearance and samples (R26), and stops a slot's subtraction only
at a large strike or a second in a row (R49, R58). The revised plan was
reviewed the same way, and R68 to R77 are that review's findings.
Release 1.5 takes a strike as large only beyond the slot's own leakage at
four significant bits, stops a slot at any strike after a doubtful update,
and resumes a stopped slot only after updates that find its subtraction
helping (R72, R58). Its rule was reviewed the same way, from the
requirements and the plan alone, with models of the guard's integer
arithmetic and of the loop equations, and R78 to R84 are that review's
findings. R49's stronger-neighbour case is open. Runs are those of the
specification, section Verification. The unit testbench of the matcher
(``make eco-match-unit``, on release 1.2's tree ``make eco2-match-unit``)
compares the RTL with its own reading of the rule over 120,000 random
window ends at three to eight slots, and measures the longest processing.
The unit testbenches of the update engine and the frame counter (``make
unit-update``, ``make unit-frame``) do the same for the guard and the
frame rule of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Sparse pilots (Dx 24, Dy 4) at window 2 leave 22 of 24 bins empty,
       so a median floor is 0 and every pilot bin is a peak. Continual
       pilot bins read 6 dB high on noise alone, and 16 linear bits span
       48 dB of the 60 dB needed.
     - high
     - Fixed. A bin holds a pilot count and a floating-point power sum,
       and the floor and peak test use power per pilot over pilot bins.
     - pilots_sparse, pilots_dense
   * - R2
     - Window ends of four channels in rotation come as four consecutive
       scans, and a channel's floor exists only after its last bin.
     - medium
     - Fixed. One streaming pass builds the floor and a double-buffered
       list of 16 local maxima, and each channel's work ends within one
       burst.
     - window_ends
   * - R3
     - A tone at carrier 1000.3 under Dx 24 is placed near 1009.5 from
       empty neighbour bins, and the loop cannot remove a whole-carrier
       error.
     - high
     - Open. Position from the pilot bins' powers by the 1/d^2 law. With
       pilots on every 12th carrier and a window of 2, tones were located
       0.2 to 6 carriers from their true positions in a zero-delay run of
       the RTL and the model, not within half a carrier. Listed as a known
       weakness.
     - fractions (located error), pilots_sparse
   * - R4
     - After a core reset the weight unit reads unwritten CSI words and the
       first window adds pilot power to random words, so slots lock on
       noise.
     - high
     - Fixed. Per-channel ``bins_valid`` and ``table_valid`` flags cleared
       by reset, first read-out discarded, table power 0 until written.
     - core_reset, both_resets, four-state reset simulation
   * - R5
     - Clock edges coincide every 250 ns, and the routed netlist's tree
       delta cycles make one synchronizer take a request a cycle apart
       from the reference.
     - medium
     - Fixed. Both netlists run at zero delay with ``ring_clk`` edges
       offset from ``core_clk`` edges.
     - cross-kit comparison
   * - R6
     - A ring reset just before the core's capture clears the held word,
       and the core applies a window length of 0.
     - high
     - Fixed. Held words have no reset and load only while idle. Resets
       clear only handshake and synchronizer flops.
     - core_reset, ring_reset, both_resets
   * - R7
     - After a core reset alone the core runs with reset values while ring
       reads still show the written ones, and nothing resends.
     - high
     - Fixed. Both images are sent continuously, so either reset ends with
       a resend. The status image reports whether the core has captured a
       configuration since its reset, and ``STATUS[0]`` shows when the core
       holds the current one.
     - core_reset, ring_reset
   * - R8
     - A tone exactly on a carrier makes the constant of C/d zero, so no
       leakage and no loop reference.
     - high
     - Fixed. The slot tracks the tone's complex amplitude, and the two
       nearest carriers take bounded sinc values.
     - fractions
   * - R9
     - Stitching by location ends chain 15 on the ring synchronizer, whose
       first stage then drives two loads.
     - medium
     - Fixed. Synchronizer stages stay consecutive and never end a chain.
     - floorplan and scan target check, scan shift simulation
   * - R10
     - With 93,000 cells in the centre band it reaches 86 to 90% after
       tree and repair while the channels stay near 20%.
     - high
     - Fixed. Utilization is counted after the scan swap, and the
       pilot-error unit, locator and ring stand in the channels and gaps.
     - floorplan and scan target check, placement run record
   * - R11
     - An early SRAM clock from cells shrinks at the fast corner, and
       slow-corner hold on ``A_DIN`` fails by 0.10 ns on 768 pins.
     - medium
     - Fixed. No useful skew on the SRAMs, and hold repair puts delay
       cells on their inputs in the channels.
     - routed timing at both corners, run record
   * - R12
     - The block cannot tell when a symbol ends.
     - high
     - Fixed by the per-channel ``LAST_CARRIER`` register (6816 or 6912).
     - protocol
   * - R13
     - A location accurate to half a carrier lets a slot lock without
       cancelling its tone. In the tracking run subtraction raised the
       residual beside a tone at 2400.45 from 34.2 to 45.1 dB.
     - high
     - Fixed. The loop's second term moves the position X, from which the
       phase step derives, and a slot subtracts only once settled.
     - tracking, fractions (``FIGURE cancellation_db``)
   * - R14
     - The bins discard the pilot positions that the locator needs, since
       two positions within one bin give the same bin.
     - high
     - Fixed. The locator's position is coarse, and each slot's fine stage
       places the tone from the powers at the pilots' own carriers.
     - fractions, pilots_sparse (position checks)
   * - R15
     - Slot phase is wrong after the P1 symbol of every T2 frame.
     - high
     - Fixed by ``FRAME`` and ``P2_PILOTS``, a per-channel symbol counter
       aligned by the P2 pilot density, and an extra rotation of
       frac(x/4) cycle before the frame's first symbol. FEF parts are not
       handled, since their length is not seen by the block and the ring
       has no field for it (listed). In release 1.2 the subtraction guard
       stops a slot that the missed rotation makes harmful in two symbols
       in a row.
     - tracking
   * - R16
     - An assignment at a window end can move or restart slots that are
       already tracking.
     - medium
     - Fixed. Located carriers within 8 carriers of a tracked position
       keep their slot, and only unmatched carriers go to free slots with
       cleared state. The distance was 2 carriers at first, but under
       sparse pilots the located position of one tone moves by up to about
       3 carriers between windows, so each scan assigned a second slot to
       the same tone.
     - tracking, workload
   * - R17
     - The last carrier of a channel is raised between windows. The next
       window start reads out words beyond the old last carrier that no
       symbol has written since reset, unknown in simulation and random in
       silicon, so the located carriers cannot be predicted.
     - medium
     - Fixed. A window start whose last carrier differs from the previous
       window's discards its read-out, as with ``bins_valid`` = 0.
     - window_ends
   * - R18
     - A core reset of the minimum 4 cycles (31 ns) is shorter than one
       ``ring_clk`` period. The ring's synchronizer can still show the
       status request raised before the reset and capture the held word up
       to 3 ``ring_clk`` cycles later, while the core reloads that word
       about 55 ns after the reset.
     - high
     - Fixed. The core's status sender loads no word for 64 ``core_clk``
       cycles after its reset.
     - clock-domain crossing check at sign-off, core_reset. Not visible in
       a zero-delay simulation.
   * - R19
     - Clearing the two ring-domain ``STATUS`` bits asynchronously by the
       core reset makes a reset crossing, whose release near a
       ``ring_clk`` edge can leave those flops metastable.
     - high
     - Fixed. No flop of one domain is reset by the other domain's reset.
       The status image carries ``config_received``, and ``STATUS[0]``
       drops through it after a core reset.
     - clock-domain crossing check at sign-off, core_reset, ring_reset
   * - R20
     - The residual ran from the east end of the band into the correlator
       multiply of every slot in one stage, and placed timing missed by
       1.95 ns on 22 endpoints at the slow corner.
     - high
     - Fixed. Each correlator registers the residual at its input, a whole
       stage for the wire, and delays h to match. Nothing changes at the
       ports.
     - run records, routed timing at both corners
   * - R21
     - An early symbol can start while the locator is still updating the
       channel's noise, up to 1,400 cycles after a scan, so the weight of
       its cells depends on the cycle in which it starts.
     - medium
     - Fixed. Only symbol starts that are not early capture the noise, and
       an early symbol uses the value of the channel's last such start.
     - protocol
   * - R22
     - A symbol left open and cut by its own channel's next start, more
       than G_MIN after its last cell, gets its rotation-only slot update
       about 34 cycles after the cut, while the new symbol takes the slot
       amplitude 3 cycles after its start. The new symbol then cancels
       with a phase one symbol old, which the reference model does not do.
     - medium
     - Fixed. A start that cuts its own channel's open symbol, of any
       kind, is early whatever the gap counter reads, and its start cell
       clears the counter, so the new symbol passes uncorrected and the
       update lands before the channel's next NORMAL symbol.
     - protocol, review_late_cut (own-channel cuts of a PASS and a
       NORMAL symbol)
   * - R23
     - Read literally, h = 0 for a slot that is not cancelling, so G =
       E = 0, settle never counts and no slot ever starts to subtract.
     - high
     - Fixed in the text. h = 0 only for an inactive or disabled slot
       or with CONTROL.cancel clear, and the slot output alone waits
       for cancelling.
     - tracking, fractions (cancelling read back)
   * - R24
     - The phase step counted from carrier 0 is wrong by Kc g cycles
       per symbol (Kc = 3408), half a cycle at guard 1/32, which pins X
       at its limit and leaves the residual 0.9 dB above the
       uncancelled level.
     - high
     - Fixed. omega counts from the symbol's centre carrier, last >> 1.
       The P1 term stays, since Kc/4 is whole.
     - random (GUARD written); the bench's tones turn from carrier 0,
       so g other than 1/4, 1/8 and 1/16 is covered only by the model
       (listed)
   * - R25
     - A loop updated only every Dy symbols sees its tone's phase at
       intervals that alias at 1/(2 Dy (1 + g)) carrier, 0.1 carrier at
       Dy 4, so X locks 0.2 carrier off and subtraction adds 6.4 dB.
     - high
     - Fixed. A complete symbol with no pilot in the window sets settle
       to 0, so such a slot tracks and never subtracts.
     - pilots_sparse (slots tracked, cells unchanged)
   * - R26
     - Near a pilot both neighbour scores approach each other, and a
       tone 0.22 carrier right of a continual pilot was placed 0.2 left
       of it. The loop then locks on the alias 0.8 away and adds 5.3
       dB. With Dx 12 and a tone 0.9 carrier below a continual pilot
       whose partner across the tone gets leakage 3.8 dB below the
       noise, residuals at the floor set the vote and a partner of two
       noise samples passed the quiet test. The tones were placed 0.8
       and 1.6 carriers off, on the alias, and added 0.8 to 2.7 dB.
     - high
     - Partly fixed. The side comes from the sign of the two nearest
       pilots' residuals in one symbol (vote), counted only when both
       lie four octaves above the noise floor, which is at least three
       above the noise power because the floor averages logarithms.
       Without a vote, near needs a score margin of half an octave or an
       offset of at most 3/16 carrier. A partner b below four octaves
       also sets near only for an offset of at most 3/16 carrier. A tone
       whose partner lies 3 dB or more below the noise is tracked and
       not subtracted. In release 1.4 near after a sure side also needs
       an offset within the reach that the partner's clearance and samples
       allow, so that in the specification's search under 0.1% of the
       placements that set near lie beyond 3/8 carrier, and an outer pair
       gives the side of a tone beyond a continual pilot as seen from x.
       Open for a partner between 3 dB below and 19 dB above the noise
       (15 dB within 1/2 carrier), for a tone 3/4 to 2 carriers from the
       pilot and for a tone under Dx 3 more than 1/2 carrier from the
       nearest pilot carrier with its partner under 20 dB. Such a tone is
       now tracked without subtraction after most placements, so it gets
       no cancellation (specification, Settling and cancellation).
     - fractions (tones beside continual pilots on both sides),
       review_r26, review_r26_margin (fifteen tones 1.32 carriers from
       the pilot with the partner at 9.9 dB, every symbol judged). The
       outer pairs have no case (R69)
   * - R27
     - The fine stage read the raw pilot error, which a stronger tone
       14 carriers away dominates: 16 of 36 weaker tones 10 dB down
       were placed over 3/8 carrier off.
     - high
     - Partly fixed. The fine stage reads the residual, so a tone that
       another slot already subtracts drops out. A weaker tone whose
       fine stage ends before the stronger slot cancels can still be
       misplaced. In release 1.2 such a slot is stopped once its
       subtraction raises the residual in two updates in a row, and its
       fine stage then reads a residual without the stronger tone. A
       misplaced slot whose loop settles on an alias is not seen (R46).
       Open, listed.
     - none yet
   * - R28
     - Two slots under about 8 carriers apart do not converge: equal
       tones 1.17 and 7 carriers apart leave 4.5 and 2.8 dB more than
       uncancelled.
     - high
     - Fixed in release 1.1 (step 5c and d): no two active slots of a
       channel within 8 carriers after a window end, and no new slot
       within 16 carriers of an active one. The second tone of a pair is
       left to the CSI weights. Open in release 1.0.
     - tracking, 1.1 bench (channel 1: pairs 1.17, 2.5, 7 and 7.7
       carriers apart, equal and 6 and 10 dB apart, across a pilot and
       between two; 1.0 gives +5.5 dB beside the 7.7 pair)
   * - R29
     - Matching takes the first located carrier in list order within 8
       carriers, not the nearest, so a slot can take its neighbour's
       tone, the neighbour is released and the first tone gets a second
       slot.
     - high
     - Fixed in release 1.1 (step 5b): the nearest slot and carrier
       pairs are matched first. Open in release 1.0.
     - tracking, 1.1 bench (channel 3: laid-out peaks where the first
       carrier in list order is a neighbour's; 1.0 leaves two slots on
       one peak)
   * - R30
     - A matched slot is never placed again, and the loop moves only
       3/8 carrier around its placement, so a tone that moves by 0.5 to
       2 carriers keeps being subtracted at the wrong place (up to 7 dB
       worse).
     - medium
     - Fixed in release 1.2 by the subtraction guard: a cancelling slot
       whose subtraction raised the residual at its window's pilots in
       two updates in a row stops subtracting, subtracts again only after
       K - 1 updates in a row without a strike, and K strikes in a row
       place its tone again. Resuming at the first update without a
       strike, as first built, raised the residual again while the tone
       still drifted (+1.20 to +1.74 dB in single symbols). The restart
       after several updates at the limit was not built, because it
       needs a count per slot and channel and covers the drift alone. A
       slot on the 1/(1 + g) alias fits the pilots without a strike (R46)
       and can resume there.
     - pilots_sparse (channel 0: drifts of 0.5, 1 and 2 carriers; 1.1
       gives +0.52, +1.35 and -0.23 dB after the reaction time, 1.2 0.00,
       0.00 and -0.09 dB), fractions (channel 1: a step of half a
       carrier; 1.1 +2.89 dB, 1.2 0.00 dB after the reaction time)
   * - R31
     - A settled slot keeps subtracting after a PASS symbol, which
       neither rotates it nor counts a frame, and after a GUARD change.
       At 944.3 carriers one missed rotation gave 5.5 dB more than
       uncancelled for a symbol.
     - medium
     - Partly fixed. A complete symbol without pilots in the window, or
       with cancel clear, clears settle. PASS symbols and GUARD changes
       are open, listed. In release 1.2 the subtraction guard stops a
       slot that a missed rotation makes harmful in two symbols in a
       row.
     - protocol (early symbols), random
   * - R32
     - At the band edges a tone beyond the outermost pilot is placed
       inside the band on the wrong side (11.6 dB worse at -1.3
       carriers), and one at the top edge may never be placed.
     - medium
     - Fixed for subtraction. A tone placed on carrier 0 or the last
       carrier is not near. A slot that never places keeps tracking
       nothing and never subtracts.
     - none yet
   * - R33
     - A frame closing symbol carries as many pilots as a P2 symbol, so
       is_p2 rises a symbol early. T2 frames can hold up to about 276
       symbols, beyond the 8-bit FRAME.
     - medium
     - Fixed in release 1.2. ``FRAME`` has 9 bits (276 symbols at most
       at 8K). The third dense symbol in a row is taken as the second P2
       symbol, and once a channel's runs show a dense closing symbol, a
       dense symbol where the counter expects the frame's last closes
       the frame (specification, section Frame handling). One P2 symbol
       with a dense closing symbol, not an 8K frame, stays one symbol off.
     - pilots_dense (channels 2 and 3: frames of 6 with two P2 symbols
       and a dense closing symbol in PP1 and PP2; 1.1 raises the
       interference by up to 1.16 dB), fractions (channel 1: frames of
       264; 1.1 leaves 0.8 dB of cancellation), ring (nine-bit read-back)
   * - R34
     - Derivation slips: the placement bound at u = 12 is 0.6, not 1.2
       carrier, the loop's residual share depends on the gain fraction
       mu, and the settling bound counted updates, not symbols.
     - low
     - Fixed in the specification, section Settling and cancellation.
     - review of the text
   * - R35
     - The interface description gave the older update and locator
       timing, the CSI bound of 1,400 cycles and a status image of 45 +
       120 NUM_SLOTS bits, and several sentences could be read two ways
       (an update at the placing end, assignment of a slot released at
       the same window end, the read-back position during the fine
       stage).
     - low
     - Fixed in the text. A slot placed at an end gets no update at
       that end, a slot released in step b can be assigned in step c,
       and the read-back follows X from assignment.
     - ring (read-back), tracking
   * - R36
     - A fine-stage job that starts while the slot's update engine sits
       idle at step 0 (after a start with no work, or after reset) took
       the energy sum of the previous channel as the first operand of
       the sign test. A crafted symbol in the ring run read back a slot
       at 1670.0 where the model placed it at 1671.5.
     - medium
     - Fixed in the RTL. The loop's step 0 runs only while the engine
       is busy.
     - ring (a channel-3 start cell cut by channel 0's start leaves
       every update engine idle at step 0 before the crafted symbol; the
       old step 0 fails the run's read-back of slot 0)
   * - R37
     - Release 1.1 as first written used 8 carriers in the spacing and
       the assignment step alike. A tone 7.7 carriers from a stronger
       tracked tone was located 596 from its slot, got a slot, was moved
       to 469 by the fine stage, was released by the spacing step and
       got a slot again at the next window end but one, so it never
       settled (about 8.8 dB worse than intended).
     - high
     - Fixed in the text before the RTL. Assignment keeps 16 carriers
       from every active slot, twice the spacing step's distance.
     - tracking, 1.1 bench (channel 1, the pair 7.7 carriers apart:
       one slot after every window end)
   * - R38
     - Which tone of two within 16 carriers is tracked depends on which
       was assigned first, not on power, and a slot whose tone vanishes
       keeps matching a neighbour tone up to 16 carriers away, whose
       position its loop cannot reach. The read-back then shows the
       neighbour's class and power 6.7 carriers from it.
     - medium
     - Fixed in release 1.2 (steps 5b and 5d): a slot matches only a
       carrier whose located power lies within 24 (9 dB) of its own,
       and a carrier stronger than every slot within 16 carriers by
       more than that replaces the nearest one. Where the neighbour's
       power lies within the margin the slot still matches it, and the
       subtraction guard stops it after two symbols, so it no longer
       subtracts at the neighbour's place. Open in release 1.1.
     - unit testbench of the matcher (powers 24 and 25 apart, the
       nearer of two slots replaced, a replacement with no slot free),
       tracking (channel 1: a tracked tone switches off 11.3 carriers
       from an untracked one; +2.27 dB on 1.1 and +2.10 dB on 1.2 from
       the switch-off, listed), fractions (channel 1: a tone 18 dB
       stronger appears 8.9 carriers from a tracked one and replaces its
       slot at the next window end)
   * - R39
     - A matched slot whose tone drifts more than 3/8 carrier from its
       placement cannot follow it and keeps subtracting, now for as long
       as the tone stays within 16 carriers.
     - medium
     - Fixed in release 1.2 with R30.
     - pilots_sparse, as R30
   * - R40
     - The first 1.1 text said "within 512" in steps c and d but "at
       most 512" in step b, so a distance of exactly 512 could be read
       two ways.
     - low
     - Fixed in the text: every distance is "at most".
     - unit testbench of the matcher (exact distances of 511 to 513 and
       1023 to 1025)
   * - R41
     - Run after the CSI writes, a serial matcher at eight slots and 16
       carriers would need about 1,000 cycles more than the 1,500-cycle
       bound allows.
     - medium
     - Fixed in the text. Step 5 runs beside step 7 and takes at most
       839 cycles after the 256-cycle wait.
     - window_ends (back-to-back ends of four channels), unit testbench
       of the matcher (839 cycles at its worst case)
   * - R42
     - The spacing step as first written released the higher of two
       close slots whatever their state, so a matched, even cancelling,
       slot was released in favour of a lower one that had lost its
       tone, and the tone started again from scratch.
     - medium
     - Fixed in release 1.1: the spacing step takes the matched slots
       first.
     - unit testbench of the matcher (a higher matched slot releases a
       lower missed one)
   * - R43
     - Under sparse pilots a tone's located position moved by up to 20
       carriers between window ends (the plan said 8). With matching
       within 8 carriers and assignment kept 16 carriers away, the
       pilots_sparse run's slot at 2908.25 was never matched again nor
       replaced, and ended 8.5 carriers from its tone.
     - high
     - Fixed in release 1.1: matching reaches 16 carriers, as far as
       assignment keeps out. The plan's location error was corrected.
     - pilots_sparse (tones placed within 0.3 carrier in 1.1)
   * - R44
     - In release 1.1 the second of two tones 8 to 16 carriers apart
       gets no slot while the first one's slot lives.
     - medium
     - Accepted, the cost of R37's fix. Such a tone is covered by the
       CSI weights alone. Release 1.2 eases it only where the first
       tone vanishes and the second is weaker by more than the margin:
       the first slot is then released at its second miss instead of
       holding the second tone, which gets a slot at that window end.
     - none
   * - R45
     - The subtraction guard as first written restarted a slot on a single
       harmful update. In the tracking run the slot of the channel-1 pair
       1.17 carriers apart struck once, because the second tone, which no
       slot subtracts, beats with the slot's leakage, and the restart
       raised the pair's residual from -1.66 to -0.64 dB of the
       uncancelled level.
     - low
     - Fixed before release: two harmful updates in a row restart the
       slot. The beat changes sign from symbol to symbol for most
       spacings, and noise strikes twice in a row once in about 6,000
       updates at a leakage-to-noise ratio of 10 dB.
     - tracking (figures as in release 1.1)
   * - R46
     - After a step of close to 1/(1 + g) carrier (0.8 at g = 1/4) the
       phase steps still agree, and the loop can settle on that alias
       with the wrong kernel shape. The amplitude fits the pilots, so the
       subtraction lowers the residual there while the data cells beside
       the tone are left with the difference of the two shapes.
     - medium
     - Open, listed. The guard stops such a slot only if a symbol of the
       step's transient raises the residual at the pilots twice in a row.
     - none yet
   * - R47
     - The guard as first written restarted a slot at two strikes in a
       row, so a single phase jump over about 84 degrees (at mu 1/4)
       restarted it, although the loop alone recovers in about 8
       symbols. With ``FRAME`` 0 a cancelling tone at 1002.5 loses a P1
       turn of 135 degrees at every frame start and restarted at each,
       which cut its cancellation over frames of 100 symbols from about
       9.7 dB to 3 to 6 dB. The same follows an FEF part, a PASS symbol
       or a lost rotation.
     - high
     - Fixed in release 1.2 before release. The second strike in a row
       stops the subtraction, the slot subtracts again after K - 1
       updates in a row without a strike, and K strikes in a row restart
       the fine stage, K = 2 + floor(ln 2 / -ln(1 - 2^-KP)) (3 at KP 0 and 1, 4
       at KP 2, 7 from KP 3). A jump alone never restarts a slot at KP 1
       to 3. From KP 4 on K stays at 7, so jumps above 95 degrees (KP 4)
       or 74 degrees (KP 5) still restart it when mu is at its least
       (specification, section Subtraction guard). A jump of 135 degrees
       then leaves 9.6 S symbols of residual, against 7.8 in release 1.1.
     - review runs (review_r47: ``FRAME`` 0, frames of 60, tones at
       1002.5 and 1402.5, no restart, -8.71 and -8.72 dB; -9.86 and
       -10.01 dB with the guard off)
   * - R48
     - A cancelling tone that fades for about 10 to 15 symbols at W 8
       and returns was never cancelled again: the guard stopped the
       slot, the fine stage found only noise and placed it with near 0
       and tracking 1, and no rule places a tracking slot again. Release
       1.1 cancelled again within a few symbols of the return.
     - high
     - Fixed in release 1.3 (partly in 1.2). A restart marks the slot
       with near 1, and such a slot ends a pass only with a placement
       that sets near again. After any
       other placement its entries are cleared and X, pass and tracking
       hold, so samples taken during the fade, which placed the returned
       tone 2.1 carriers off, are dropped, and the stage samples the
       tone again.
     - review runs (review_r48: a fade of 12 symbols at W 8, 30.1 dB
       down after the return)
   * - R49
     - A second tone that no slot subtracts, 8 to 16 carriers away,
       keeps the sign of its beat for several symbols at some spacings
       (9.7, 12.1 and 16.1 carriers at g 1/4), so about half of
       equal-power pairs restarted the slot, costing up to 1.3 to 1.7
       dB. A 20 dB stronger slot that stops subtracting set off restarts
       of weaker slots within about 64 carriers in 75% of cases.
     - medium
     - Fixed in release 1.2 by R47's rule: in the model an equal-power
       tone 8 to 16 carriers away restarts the slot in 2 of 60
       placements. A 20 dB stronger slot that stops still restarts a
       weaker one in 27% of placements (8% at 10 dB), stated in the
       specification as a known weakness and open, listed.
     - review runs (review_r49: a pair 12.1 carriers apart, which
       passes, and a weak tone 23 carriers from a 20 dB stronger one that
       switches off, whose slot restarts at symbol 80: fails. Under
       release 1.3's stop at every strike, one beat strike at symbol 68
       held the weak tone to 6.8 dB against 15. In release 1.4 that
       strike is small (``D / P`` of -0.06) and leaves the slot
       subtracting, so by the specification the weak tone keeps its 15 dB
       up to symbol 76 and the run fails only on the restart and on the
       slot not cancelling at the end. A beat strike between S/2 and S can
       still stop a slot, R72)
   * - R50
     - A replacement in step d could leave two active slots within 8
       carriers (slots at 1000.00 and 1012.00, a stronger carrier at
       1006.5 replaces the second), against the interface's spacing
       rule, and step c then released the slot of the strong tone.
     - medium
     - Fixed in release 1.2 (step 5d): a carrier that replaces its
       nearest neighbour also releases every other neighbour within 512
       of its position. Step c leaves active slots more than 512 apart,
       so this is at most one release write and one cycle.
     - unit testbench of the matcher (the case in both slot orders, and
       the spacing after every window end), tracking (spacing check)
   * - R51
     - Under a large KP the floors of the guard's terms decide the sign
       of D: at KP 7 with A = (100, 100) exactly on its tone, D came out
       -200 in a quarter of updates, so a good slot was stopped every 16
       to 20 updates.
     - low
     - Fixed in release 1.2: V carries 3 sgn(A), which makes up for the
       floors of dA and V, so a strike needs D < 0 in exact arithmetic
       too. Harm below ``|A|`` = 3 sqrt(2) / mu goes unseen (17 at KP 2,
       543 at KP 7).
     - unit testbench of the update engine (KP 4 and 7, settled slots
       with noise, against the unrounded D)
   * - R52
     - The matcher's worst case left out eight active slots with none
       matched and 16 carriers, which 1.2's step d takes past every slot
       (88 cycles more than counted).
     - low
     - Counted: that case takes 412 cycles. The bound is 842 cycles
       (seven slots matched and three replacements that each release a
       slot), 256 + 842 = 1,098 within 1,500.
     - unit testbench of the matcher, longest case (layouts of 839, 831,
       412, 842 and 835 cycles, limit 842)
   * - R53
     - A ``closing`` flag left from an earlier stream could misplace one
       rotation and lose another after ``FRAME`` was turned on or
       changed, so the counter aligned one run later than specified.
     - low
     - Fixed in release 1.2. Every symbol start compares the ``FRAME``
       that it captures with the previous capture, and a difference
       marks all four channels. A marked channel's next counted symbol
       with ``FRAME`` other than 0 clears ``pos``, ``prev_p2``, ``pair``
       and ``closing`` first. A value written back before any start
       captured it goes unseen.
     - unit testbench of the frame counter (the review sequence, random
       ``FRAME`` changes, PASS and cut symbols, one and two P2 symbols,
       core resets)
   * - R54
     - The margin of 24 rests on steady tones: at W 2 with PP1 a tone 0.3
       carrier from a pilot swings by about 47 between window ends, and a
       real tone that rises by over 9 dB does the same, so a tone
       replaced its own slot and started over.
     - low
     - Fixed in release 1.2 (step 5d): a carrier stronger than every
       neighbour is matched in place to the nearest slot within 512 that
       step b left unmatched, which keeps its loop. The margin is stated
       as measured, not as a bound. Open: a tone located more than 8
       carriers from its slot that rises past the margin still replaces
       it.
     - unit testbench of the matcher (matched in place, both slot
       orders)
   * - R55
     - The guard's rule said two updates in a row in one place and two
       symbols in a row in others, which differ when a PASS symbol
       falls between two strikes.
     - low
     - Fixed in the text: K updates of the slot in a row. A PASS symbol
       and a cut symbol leave the count, and every other complete
       update clears it. A complete update with E = 0 also clears settle,
       so the slot settles afresh.
     - unit testbench of the update engine (strike, PASS, strike and
       strike, cut symbol, strike count 2; an E = 0 update clears the
       row and settle)
   * - R56
     - A NORMAL symbol left open and cut by another channel's start long
       after its last cell gets its slot update only from the cut (its
       context written 42 cycles later), while the gap counted from its
       last cell lets the channel's next symbol start at once. Symbols
       of channel 0 starting 1 to 38 cycles after such a cut subtracted
       with the amplitude from before the rotation (``out_cell`` (-557, 0)
       where (-561, 0) was due).
     - medium
     - Fixed in release 1.3. A channel's next start must also keep
       G_CUT = 256 cycles from the start that cut its NORMAL or BROKEN
       symbol, or it is early. The cut loads the channel's gap counter
       with G_MIN - G_CUT unless it is lower.
     - review_late_cut (cuts of channels 0 and 3 at leads 1 to 1,528,
       channel 3 behind three queued updates), protocol (one late cut
       and its early flag)
   * - R57
     - A symbol start beyond the channel's last carrier left the symbol
       open, so the next carriers without start were taken as members,
       with the channel's noise weight (6 at carrier 4167) and a restart
       of its gap counter.
     - medium
     - Fixed in release 1.3. A start at or beyond the last carrier is a
       PASS symbol of that one cell, the cells after it are ERROR cells,
       and the channel's next start counts its gap from that cell.
     - protocol (two starts beyond the last carrier, each followed by
       four cells, and a start G_MIN after the second)
   * - R58
     - After a step of 0.3 carrier at KP 3 the guard stopped the slot
       only after two strikes in a row. A symbol whose subtraction helped
       lay between two harmful ones and cleared the row, and a first
       harmful symbol below the margin gave no strike, so subtraction
       raised the interference after the reaction time (+0.68 dB, and
       +1.10 dB at KP 1 with a step at symbol 18).
     - high
     - Fixed in release 1.3, where every strike stopped the
       subtraction. In release 1.5 a large strike (beyond S at four
       bits), a strike after a doubtful update and any strike while
       stopped stop it, K - 1 updates in a row that help resume it and K
       strikes in a row restart the slot. A single small strike after a
       helpful update, as from a beat, leaves the slot subtracting. The
       first strikes of the two steps are large (``D / P`` of -3.04 and
       -2.52). After release 1.4's resume on updates without a strike, a
       step of 0.688 carrier at KP 2 was subtracted two symbols more
       after the reaction time (+0.018 dB); 1.5 keeps it stopped. Open
       for a weak slot whose harmful update reads helpful (R70, R78) and
       where the arithmetic leaves a large harm small (R71).
     - review runs (review_step_kp3, review_step_kp1: 0.00 dB after the
       reaction time on release 1.3, +0.32 and +0.69 dB on release 1.2;
       review_resume_step: fails on 1.4, passes on 1.5), unit testbench
       of the update engine
   * - R59
     - The fine stage's clear margin of ``2 noise + 48`` counts from the
       floor, a mean of LOG values that lies 0.1 to 0.9 octave below the
       noise power per pilot, so it stood only 2.1 to 2.9 octaves above
       it. Noise alone passed the sign test's gate in 1.3% of tests with
       one pilot a bin, and a partner 3.8 dB under the noise was not weak
       in 4.2% of placements at one sample.
     - medium
     - Fixed in release 1.3: the margin is ``2 noise + 64``, 3.1 to 3.9
       octaves above the noise power (0.12% for that partner). A partner
       needs 15 dB over the noise, not 13, for the cancelled row, and a
       drifting tone of pilots_sparse whose far pilot gets leakage of
       about 3 times the noise lost its vote and is tracked, not
       subtracted.
     - review_r26, pilots_sparse, unit testbench of the update engine
   * - R60
     - A restarted slot could end a pass with a placement that was not
       quiet but had a weak partner, so near stayed 0 and the slot
       tracked noise without the guard watching it, which no rule ends.
     - medium
     - Fixed in release 1.3: a restarted slot ends a pass only with a
       placement that sets near. This also mends R48's open part.
     - review_r48 (passes: the returned tone is placed 0.006 carrier off
       and cancelled by 30.1 dB), unit testbench of the update engine
       (a restarted slot whose placement would not set near keeps X,
       pass, tracking and near)
   * - R61
     - The list of conditions under which a slot subtracts and the first
       row of the table of Settling and cancellation disagreed with the
       near rule for a tone under 0.26 carrier from a Dx 3 pilot.
     - low
     - Fixed in the text: the list states the rule as built, and the Dx
       3, Dy 4 rows are split at 3/16 and 0.4 carrier, the second bound
       derived from the noise on the scores and measured on eight tones
       at each of six distances (run record Release 1.4 cases).
     - none in the bench, whose tones of that pattern within 0.4 carrier
       of a pilot move, lie beside another tone or settle after their
       run; the scratch runs of that record, listed
   * - R62
     - review_r49 was specified to pass at least 15 dB while the text
       said it reads 6.8 dB.
     - low
     - Fixed in the text: the case's three checks are given and the run
       is a listed failure on each.
     - review runs (review_r49 fails, listed)
   * - R63
     - The restart test ``row == K`` meets a row longer than K when KP
       falls in the middle of a row of strikes.
     - low
     - Stated: the row is three bits and wraps from 7 to 0, so such a
       row restarts the slot only after it wraps. The model now wraps
       the same way. Open: no run changes KP in the middle of a row.
     - none, listed
   * - R64
     - The claim that K - 1 updates without a strike leave at least
       three quarters of the tone removed holds only at KP 1 to 3.
     - low
     - Fixed in the text, with the share removed at KP 0 and KP 4 to 7.
     - none (a derivation)
   * - R65
     - An offset of 12 (3/16 carrier) with the side unknown can leave a
       mirror placement 0.38 to 0.40 carrier from the tone, beyond the
       loop's range of 3/8 carrier.
     - low
     - Stated as a weakness of the rule of release 1.1: the loop stops at
       the end of its range, up to 0.03 carrier short, and the guard does
       not strike. Not changed.
     - none, listed
   * - R66
     - Whether an own-channel cut is early by the statement or by the gap
       counter, and whether a start is compared before or after a cut
       reloads the counter, was open to two readings.
     - low
     - Fixed in the text: a start is compared with its channel's counter
       as it stood before its cell, and an own-channel cut is early
       whatever the counter reads.
     - review_late_cut (own-channel cuts of a PASS and a NORMAL symbol)
   * - R67
     - review_late_cut cut only channel 0, which never waits behind more
       than one running update, while G_CUT is sized for a queue.
     - low
     - Covered as far as the protocol allows: a start 256 cycles after a
       cut behind three queued updates always breaks G_MIN, so the run
       cuts channel 3 one cycle after the ends of the other three and
       checks that its start at c + 256 is early and at lead 255 too.
       With G_CUT of 38 or less the run fails, and G_CUT rests on the
       update's budget of 250 cycles.
     - review_late_cut
   * - R68
     - The outer tests' error bound (specification, Fine stage) holds for
       residuals that carry one tone. A second tone that no slot subtracts
       (the second of a pair within 16 carriers, R44) can dominate the
       outer pilot of a pair, and ``apart`` then follows the beat, true for
       37.5% of relative phases. A pair that is not apart counts nothing,
       so the first such symbol after the second samples gives a vote
       below 0 and places the tone at once. For a tone beyond R0 whose
       inner test is right, with the other tone beyond L1 and R1 absent
       from that symbol, release 1.3 took a = R0 from the powers, while
       release 1.4 takes a = L0 and places the tone beyond L0.
     - medium
     - Open. Asks for the bound with a second tone in the window, or for
       a rule that lets an outer test override the powers only where the
       two nearest pilots lie within the scatter of their samples, and for
       a case.
     - none
   * - R69
     - No run shows the outer tests at work. Verification has no tone whose
       side comes from an outer pair (a tone beyond a continual pilot as
       seen from x, with the pilot across in the noise) or from the
       override of the powers, so no case fails without that rule, and the
       row of Settling and cancellation for Dx 6 to 24 "on either side of
       x", with its 3 Dy + 12 symbols, is unchecked. review_r26_margin
       covers the reach, but the specification does not say that it fails
       on release 1.3. With one placement in 11 to 30 beyond 3/8 carrier,
       its fifteen tones need not fail there.
     - medium
     - Partly answered. review_beside_continual (specification,
       Verification) is such a tone on the right, placed by the right
       outer pair, and fails on release 1.3, as does review_r26_margin
       (run record Release 1.4 cases). No run of the whole design has a
       tone on the left or the override of the powers. The update
       engine's unit testbench places by both outer pairs and with the
       other side's pilot the stronger.
     - review_beside_continual, review_r26_margin, update engine unit
       testbench
   * - R70
     - The specification, Subtraction guard, states that where the first
       harmful symbol after a change gave no strike and the next strike
       is small, the slot subtracts a third symbol with up to about 2 S
       added. The reaction time of Verification still ends with the
       symbol after the first harmful one, so that third symbol is harm
       after the reaction time, against the goal that subtraction never
       raises the interference beside a tone. Noise gives the same path
       for a weak tone that vanishes. At rho = 10 the first strike is
       small in about 28% of vanishings (P spread evenly over its octave
       in log) and the next update finds no strike in 1.3%, so 0.35% of
       them subtract a third symbol, where release 1.3 stopped at the
       first strike.
     - medium
     - Mended in release 1.5 for a slot whose floors' term lies below
       P/16, ``|A|`` above about ``64 2^KP`` in the first quadrant (353 at
       KP 2 and 706 at KP 3 in the third, R78): the update of the first
       harmful symbol is doubtful, and the strike after it stops the
       slot. Open for weaker slots, stated in the specification.
     - unit testbench of the update engine (a small strike after an
       update with D of 0 and just under the doubt bound halts, at KP 0
       to 7; both fail on release 1.4), cross-kit reach (a strike after
       a doubtful update)
   * - R71
     - The 3 sgn(A) term and the floors shift D and P by up to
       3 (``|A_re| + |A_im|``) each, so D / P is not dP / S near the
       guard's margin. The statements that a strike that added more than
       S is always large, and that a jump of over 90 degrees strikes large
       at once, fail at a larger KP or a smaller ``|A|``. Through the
       guard's integer arithmetic without noise (A at random phase, E from
       2^10 to 2^16), a vanished tone's first strike is large in 59% of
       cases at KP 2 with ``|A|`` = 60, 82% at KP 3 with 250, and 15% at
       KP 5 with 250 and at KP 7 with 1,000. A jump of 100 degrees is
       large in 57% at KP 3 with 60 and 56% at KP 5 with 250. From KP 13
       on the margin ``3 sqrt(2) / mu`` exceeds 17,000 and the guard sees
       almost no tone, which the text, whose margins end at KP 7, does not
       say. Where the first strike is small the stop comes an update
       later, and for a step whose harmful symbols alternate with a
       helpful one (R58) the slot subtracts after the reaction time as in
       release 1.2.
     - medium
     - Open. Asks for the range of KP and ``|A|`` in which the bound holds,
       a rule or a stated weakness for the rest, and a step case with a
       weak tone at KP 3. The step case is review_step_kp3_weak (a tone of
       60), whose slot stops within the reaction time, as it did at twelve
       phases from 0 to 330 degrees on copies of the case. The range is
       not stated. In release 1.5 a small first strike makes its update
       doubtful, so the next strike stops the slot within the reaction
       time whatever the floors did to the first; the floors' share for a
       negative component of A is R78.
     - review_step_kp3_weak
   * - R72
     - The 15 dB of review_beat's weak tones rests on its noise draw. The
       specification gives beat strikes of -0.64 and -0.88 in two other
       draws of the same pair. They are large when P lies in the upper 36%
       and 82% of its octave (in log), and the stop then costs the K - 1
       symbols that left the weak tones of review_r49 and review_beat at
       6.8 and 6.2 dB under release 1.3's rule. The specification says
       that such strikes may stop the slot, while the pass condition of
       review_beat and R49's status treat the 15 dB as met.
     - medium
     - Mended in part in release 1.5: a beat strike of up to S after a
       helpful update leaves the slot subtracting, so review_beat_strike
       (channel 1's weak slot stopped three times on 1.4, 10.3 dB) passes
       with no stop (15.2 and 15.4 dB). Open: the stronger tone's leakage
       beyond the weak slot's window caps the weak tones near 15 dB, so
       the 15 dB rests on the draw. Over nine draws (``make beat-draws``)
       7 of the 18 weak tones reach it, 8 are cancelled by 13.3 to
       14.9 dB, and in 3 draws channel 0's weak tone is tracked and not
       subtracted, on 1.4 and 1.5 alike. Beat strikes beyond S still stop
       a slot (R79).
     - review_beat (one draw), ``make beat-draws`` (nine draws, an
       investigation), review_beat_strike
   * - R73
     - The specification, Subtraction guard, still says that a drift
       beyond the loop's range stops the slot at the first strike, and that
       a vanished tone stops it after one symbol. Its rule and its table of
       cases give the first large strike or the second in a row, and one
       or two symbols.
     - low
     - Mended in the text: the drift and the vanished tone now stop at
       the first large strike or the second in a row.
     - review of the text
   * - R74
     - The outcome of ``apart`` is said to be taken as the residual of the
       pair's farther pilot arrives. On the left the farther pilot (C_L1)
       arrives first, and which two left candidates remain is known only
       at the first right candidate, so the outcome must be taken as each
       left candidate arrives, against the sign bits of the one before.
       In the same code block k names the reach's index while ``k_a``,
       ``k_b`` and "the carrier k" name carriers, and ``R[k]`` stands beside
       the entries R0 and R1.
     - low
     - Mended in the text: the left pair is judged as C_L0 arrives, and
       the reach's index is called grade.
     - review of the text
   * - R75
     - The settling time "up to 3 Dy + 12" with a vote of an outer pair
       does not hold in the case that the override of the powers was made
       for. When noise makes L0 read stronger, a = R0 is not the strongest
       entry, so the placement is not held and a second pass follows, up
       to 5 Dy + 12 with a vote in it and 7 Dy + 12 without.
     - low
     - Mended in the text and the row: 5 Dy + 12 after a second pass.
     - none
   * - R76
     - The specification says that at 15 dB the reach admits every
       placement of a tone 3/4 carrier from the pilot at c = 1 with two
       samples. The stage's arithmetic on complex Gaussian noise at the
       bench's noise power (N = 32, floor taken as the locator forms it)
       gives 89%, 77% and 100% for S = 6, 12 and 24. The index sits at
       k = 4 (``R[4]`` = 52), and at S = 12 j = 31 gives an offset of 48
       where j = 30 gives 54, so one step of j decides. The share depends
       on S and on where N lies between powers of two.
     - low
     - Mended in the text: 77% to all of them, as S and the noise power
       move j by a step.
     - none
   * - R77
     - The first Dx 3, Dy 4 row of Settling and cancellation (a tone 0.26
       to 1/2 carrier from the nearest pilot carrier) says "cancelled, at
       least 15 dB" with no level for the partner, while the Fine stage
       text gives near in 90% of placements at 13 dB. With b an outer
       entry of one sample less than 8 steps above the margin (``R[0]`` =
       30), an exact placement 1/2 carrier from a (offset 32) is not
       admitted. Verification judges only Dx 3
       tones beyond 1/2 carrier by the rows, so the row's claim is never
       checked.
     - low
     - Mended in the row, which now starts at 0.4 carrier and gives the
       leakage at the pilots (24 dB or more above the noise), derived from
       the noise on the scores. The bench judges every Dx 3 tone within
       1/2 carrier as cancelled, stricter than the row, and none of its
       tones is judged there (specification, Verification).
     - none
   * - R78
     - The margin term does not behave as the specification derives. A
       floor lowers ``A dA`` and ``A V`` only for a positive component of
       A. For a negative one it raises them, and ``3 sgn(A)`` raises them
       further, so D reads high by 0 to 3 ``|A_c|`` per positive component
       and by 3 to 6 ``|A_c|`` per negative one, and P by up to 4
       ``|A_c|``. Through the guard's integer arithmetic without noise, a
       vanished tone is unseen up to ``|A|`` = 27 at KP 2 and 904 at KP 7
       with A in the third quadrant (17 and 543 in the first, as stated).
       A harmful symbol that neither strikes nor is doubtful occurs up to
       ``|A|`` = 353 at KP 2 and 706 at KP 3, against the stated 255 and
       509, and up to 172 and 346 in the first quadrant. For example,
       A = (-262, -236) with E = 1024 at KP 2 gives D = 2,254 and
       P = 32,710 for a harm below the margin, so the R70 path stays open
       there. helps and doubt shift in the same way. At KP 7, with
       A = (-905, -905) and E = 1024, a subtraction that adds 0.12 S reads
       helps (D = 9,050, P = 19,910), and one that adds 0.5 S gives no
       strike. A stopped slot of a tone
       of about 160 cell LSB beside it can therefore resume on six such
       updates where its phase step turns A little. A turns with the
       phase step, so the quadrant changes from update to update.
     - medium
     - Open. The specification now states the margin for a negative
       component and the bounds in the third quadrant (vanished tone seen
       from 27 at KP 2 and 904 at KP 7, harmful update doubtful from 353 and
       706). A term of 3 on positive components only would change the
       guard of every release since 1.2 and was not made here.
     - none
   * - R79
     - Under a beat of a neighbour's leakage, a stop lasts far longer
       than K - 1 updates. Helpful updates in a row are rare while the
       beat moves D around. In the loop equations (mu = 1/4, 20 dB, one
       beat term of 0.6 of the tone at the pilots turning 90 or 270
       degrees a symbol, the latter from a tone 23 carriers away at
       g 1/4), strikes come in
       22% of updates and are all small (down to -0.65). A stop then lasts
       28 symbols on average, against 4 under release 1.4's resume. The
       slot subtracts in 81% to 83% of symbols and removes 72% to 74% of
       the tone's power at the pilots. It removes 90% when it always
       subtracts and 86% under release 1.4's rule. Most of the loss comes
       from the resume. The stop rule alone costs 2 to 3 points. The
       table row for a beat says K - 1 updates or more. review_beat and
       review_beat_strike require no stop, so they do not show it.
     - medium
     - Open. On the bench the 1.5 rule did not lower the weak tones of
       review_beat's pair: over seeds 1 to 9 (``make beat-draws``) 7 of 18
       reach 15 dB, 8 read 13.3 to 14.9 dB and 3 are tracked and not
       subtracted, as on 1.4, and over 24 scratch draws with weak tones of
       150, 44 of 48 read the same as on 1.4, three more and one 0.1 dB
       less (run record Release 1.5 cases). Beat strikes up to S no longer
       stop the slot there, so few stops occur. The length of a stop under
       a beat is not stated.
     - ``make beat-draws``
   * - R80
     - No case shows the doubt term at work. Verification names no run
       whose stop comes from a strike after a doubtful update that did
       not strike. The steps' first strikes are large, a vanished tone's
       second strike follows its first, the beat runs require no stop,
       and review_step_kp3_weak is said only to stop within the reaction
       time. The update engine's unit testbench is given the guard's
       arithmetic and row of strikes, not doubt. No run is shown to fail
       without the term, and the rows of the cases table that rest on it
       are unchecked.
     - medium
     - Answered in part. The update engine's unit testbench puts a small
       strike after an update with D of 0 and of ``2^(msb(P)-3) - 1``
       (both halt, and fail on release 1.4) and of ``2^(msb(P)-3)``
       (keeps subtracting), each at KP 0 to 7, and checks doubt across
       broken and PASS symbols and an E = 0 update; with the doubt term
       removed 48 directed checks fail. The cross-kit workload reaches a
       stop by a strike after a doubtful update (``--resume-cases``). No
       review run shows it.
     - unit testbench of the update engine, cross-kit reach
   * - R81
     - A broken symbol between two harmful symbols adds a third harmful
       symbol. Its cells are corrected, but its end judges nothing and
       leaves doubt. A tone switches off in symbol t (small strike,
       D / P near -1). Symbol t + 1 is cut by another channel's start
       and is subtracted with ``(1 - mu)^2 S`` of harm. Only the strike
       at t + 2 stops the slot. Subtraction raises the residual in t,
       t + 1 and t + 2, while Verification's reaction time ends at t + 1.
     - low
     - Open, listed: a broken symbol between two harmful ones, as in
       every release since 1.2.
     - none
   * - R82
     - An update with E = 0 clears pass and settle, so it also ends a
       stop. The slot is then not watched, and it subtracts again after
       seven updates with ``|dX| <= 32``, with no helps test. Clearing
       ``CONTROL.cancel`` or the slot's enable for one symbol is enough.
       A slot stopped at the end of its range (about 35 degrees of error
       a symbol, ``dX`` of 5 to 78 at KF 4) can settle this way. It then
       subtracts two harmful symbols, because its first strike is small
       and only the second, after a doubtful update, stops it. The text
       says that a stopped slot subtracts again only after K - 1 updates
       that help.
     - low
     - Open, listed: an E = 0 update ends a stop, as since release 1.2.
     - none
   * - R83
     - K and 8 - K follow the KP of each update, so a KP that rises
       during a stop shortens it. A slot stopped at KP 1 holds settle
       5. After KP is written to 3 it resumes after two updates that
       help, with mu of 1/8. The resumed subtraction then removes at
       least 41%, where the text gives 80% at KP 3. A KP that falls
       lengthens the stop, which is harmless.
     - low
     - Open, listed beside R63: no run changes KP during a stop.
     - none
   * - R84
     - doubt is missing from the slot context table, although it is one
       bit of the context per slot and channel. The cost table says that
       the update engine has twelve registers per slot (60 at five slots)
       and lists doubt among them, but the listed items make 12 in the
       engine and 4 more in the context, 16 per slot (80 at five slots,
       128 at eight). The specification also cites the run record
       Release 1.5 cases, which runs/ does not contain, and its opening
       still says that three releases are described.
     - low
     - Mended in the text: the context table has a row for doubt, the
       cost table gives 12 registers per slot in the engine and 4 in the
       context, the run record Release 1.5 cases is in ``runs/``, and the
       opening covers releases 1.3 to 1.5.
     - review of the text
