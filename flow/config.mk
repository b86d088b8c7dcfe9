# ------------------------------------------------------------------
# config.mk  Flow settings of the block, by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
export FLOW_HOME         ?= /opt/orfs/flow
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7

# LVT first gives the flops and clock buffers. SLVT is left to ABC where a
# path needs it and is held to 28% of the cells.
export VT_LIST           ?= LVT RVT SLVT

# DFFHQx4 has no scan twin. ICG and SDF cells, barred by the platform, are
# needed for clock gating and scan.
export DONT_USE          ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

export FLOW_SDC          ?= constraints/kerava_stbc.func.sdc
export SHIFT_SDC         ?= constraints/kerava_stbc.shift.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
export CORE_PERIOD_PS    ?= 889
# Delay bound for ABC's mapper (&nf -D), empty for its own best delay.
# Bounds of 400 and 550 left the netlist unchanged (pass-3 trials).
export ABC_DELAY_PS      ?=
export ABC_SCRIPT        ?= $(FLOW_HOME)/scripts/abc_speed.script
export CLOCK_GATE_MIN_FLOPS ?= 4
export SYNTH_ARITH       ?=
# Carry trees of adders and comparators. A Kogge-Stone tree whose every
# level was a kept net, so that ABC could not fold it into a ripple of MAJ
# cells, gave 127,700 cells, 38% SLVT and more MAJ cells (pass-3 trial).
export LCU_MAP           ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The outline is derived from the synthesized area while these are empty.
# Set both (um) to freeze it.
export CORE_WIDTH        ?= 291
export CORE_HEIGHT       ?= 182
export CORE_UTILIZATION  ?= 53
export CORE_ASPECT       ?= 1.6
export NOTCH_WIDTH       ?= 0.40
export NOTCH_HEIGHT      ?= 0.35
export CORE_MARGIN       ?= 1.08

export MACRO_HALO        ?= 2.0
export SLOT_CHANNEL      ?= 30.0
export SRAM_STACK_GAP    ?= 0.48
export CHANNEL_STORE_GAP ?= 30.0
export TAP_DISTANCE      ?= 25
export RESET_PORTS       ?= rst_n aresetn
export SCAN_CHAINS       ?= 8

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Target density is the lowest feasible one plus this share of the rest,
# unless PLACE_DENSITY is set
export PLACE_DENSITY     ?=
export PLACE_DENSITY_ADDON ?= 0.20
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
# Routing reduction of M5 to the top layer in the global route and the
# ECO's incremental route (flow/grt.tcl); the lower layers keep the
# platform's 25%
export GRT_UPPER_ADJUSTMENT ?= 0.05

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
export CTS_CLUSTER_SIZE     ?= 20
export CTS_CLUSTER_DIAMETER ?= 40
# Every register of clk is balanced to one insertion delay across the
# gated branches, by the builder's latency balancing with the gates sized
# first. Registers named here are clocked from the root instead. At the
# root, the wake-up register put 540 ps of hold on the next flop of its
# scan chain (pass-3 trial), and balanced it still reaches the root gate
# with about 300 ps to spare, so none is.
export CTS_BALANCE_LATENCY  ?= 1
export CTS_BALANCE_LEVELS   ?= 0
export ROOT_REGISTERS       ?=
# Double spacing on the trees' nets that drive no register, off since
# pass-3's global route did not converge with it
export CLOCK_TRUNK_RULE     ?= 0
# aclk's tree moved to the mean of clk after balancing
export ALIGN_FABRIC_CLOCK   ?= 1
# Extra options of the tree stage's setup repair
export REPAIR_TIMING_ARGS   ?=
# Leaf nets with a register clock slew over this at SS are split. At 80
# ps, 37 clock pins of pass-3's routed tree were over the 60 ps bar at TT
# (worst 100.8 ps).
export CLOCK_LEAF_SLEW_PS   ?= 60
# Each gate's registers within this of the mean of clk after the tree
export CLOCK_BALANCE_TOLERANCE_PS ?= 15
# Delay cells of the tree's own kind, so that a balanced branch stays
# balanced at FF. Chains of HB4xp67 balanced at SS left the FFT input's
# registers 125 ps behind the mean at FF (pass-3 trial).
export CLOCK_DELAY_CELL     ?= BUFx2_ASAP7_75t_L
# The builder's delay chains on the delay cell (flow/clock.tcl,
# slim_delay_buffers): none, all, or ungated. Ungated: only the chains that
# no clock gate stops, which switch in idle (pass-6 had 86 BUFx12f there,
# 0.672 mW of the 1.434 mW idle power at sign-off). All: every chain, the
# cells beside their next one only (the builder also strings its delay
# buffers along long routes as repeaters), timed on a fresh estimate after
# the swaps and shortened from the head while late. The earlier version
# timed each chain right after its swaps, which left the wire delays of
# the swapped drivers as they were: on pass-4's and pass-8's placements
# chains came up to 146 ps late (trial p4s, runs/pass-4.rst; tree trial
# on pass-8's placement, runs/pass-9.rst). At pass-8's sign-off the
# builder's chains behind the unit gates drew 0.583 of the 2.012 mW at
# partial load.
export SLIM_DELAY_BUFFERS   ?= all
export SETUP_MARGIN_PS      ?= 10
export HOLD_MARGIN_PS       ?= 10
# Hold repair at the tree stage and on the global route leaves this much
# setup slack on the paths it delays. Pass-5's tree-stage hold repair put
# four buffers (207 ps at SS) on the dm_ready trunk ahead of the head
# register's late-clocked flops, shared with the head gate's enable, which
# then missed setup by 121.5 ps at sign-off once routed.
export HOLD_SETUP_MARGIN_PS ?= 40
# Below the 28% limit, so routing repair has room
export SLVT_TARGET_PCT      ?= 25

# ------------------------------------------------------------------
# Routing and ECO
# ------------------------------------------------------------------
# Bounds the detailed route to about an hour and a half; markers left
# after the last iteration are reported and listed as open
export ROUTE_END_ITER       ?= 24
# A buffer halfway along the routed path of each net with loads over the
# slew limit, driving those loads, where the route runs at least
# ECO_DETOUR_RATIO times the net's pin box (flow/detour.tcl). At 1.5,
# pass-9's first detour run left 12 of its 25 slew pins, 11 of them the
# loads of one net routed 1.4 times its pin box.
export ECO_DETOUR_BUFFERS   ?= 1
export ECO_DETOUR_RATIO     ?= 1.0
# The slew the buffers are chosen at (ps), under the 320 ps limit, since
# the sign-off's slews run up to about 11% over the flow's (pass-11 run
# 3: 315.4 ps in the flow, 351 ps in the sign-off, the one pin left)
export ECO_DETOUR_SLEW_PS   ?= 285
# In the same stage, on the routed parasitics: each clock leaf of a port
# register later than ECO_PORT_CLOCK_HIGH_PS after the mean of clk at the
# flow's slow corner loses the delay cells in front of it while its
# earliest port register stays within ECO_PORT_CLOCK_LOW_PS before the
# mean (flow/port_clock.tcl; 0: off). Pass-11's route left the FFT input
# entry registers 43 to 82 ps late, and the sign-off's bar is 44.5 ps.
export ECO_PORT_CLOCK_HIGH_PS ?= 20
export ECO_PORT_CLOCK_LOW_PS  ?= 30
# Then each clock buffer that drives leaves still later than the bound
# gets copies of its own kind beside groups of at most this many of them
# (0: off), and leaves more than ECO_PORT_CLOCK_LOW_PS before the mean
# take delay cells. Pass-12's route left the FFT input entry registers
# of one cloned gate 114 to 182 ps after the mean behind one BUFx12f that
# drove 30 leaves, and one leaf of that gate 76 ps before it.
export ECO_PORT_CLOCK_SPLIT   ?= 6
# In the second pass, on extracted wires, every leaf of clk later than
# ECO_PORT_CLOCK_HIGH_PS loses delay cells as well (1: on). Off: on the
# same first-pass database (pass-13) the hold repair after it put 755
# buffers on 289 endpoints against 732 on 236 without it, since the tone
# registers' leaves have no delay cells to lose, and pass-14's second
# pass took 98 delay cells off other leaves for it, each a clock net
# routed again
export ECO_CLOCK_TRIM_ALL     ?= 0
# In both passes, ahead of the leaves, each clock gate without port
# registers below it whose registers' mean stands later than
# ECO_PORT_CLOCK_HIGH_PS takes its clock from higher up its chain of
# buffers (1: on). Pass-12's route left the FFT input's tone registers
# +28.7 to +52.3 ps at SS behind two delay cells in front of their
# cloned gate, and hold repair put some 750 buffers on the entry to tone
# paths.
export ECO_GATE_ADVANCE       ?= 1
# Then each clock net with a register clock pin over this at SS hands its
# register clock pins to copies of its driver, each beside a group of at
# most ECO_CLOCK_PIN_GROUP of them (0: off); the sign-off's bar is 60 ps
# at TT, about 8% under the slow corner's slews (pass-12: 77.2 ps in the
# flow at SS, 70.9 ps in the sign-off at TT)
export ECO_CLOCK_PIN_SLEW_PS  ?= 55
export ECO_CLOCK_PIN_GROUP    ?= 10
# First in each pass, each clock net whose slew at any load, buffers and
# delay cells too, is over this (ps, slow corner; 0: off) hands its loads
# to copies of its driver, at most ECO_PORT_CLOCK_SPLIT a copy. Pass-15's
# routed database had 30 FFT input entry leaves on one BUFx12f net at
# 321 ps of slew and 106 ps of wire delay
export ECO_CLOCK_NET_SLEW_PS  ?= 150
# Then hold buffers on paths that miss setup go where their hold slack
# allows (flow/hold_trim.tcl, at ECO_HOLD_MARGIN_PS; 1: on)
export ECO_DETOUR_HOLD_TRIM   ?= 1
# Then hold repair at this margin (1: on), whose cells are placed and
# whose nets are drawn again with the buffers' nets. Pass-11's ECO was
# rejected on setup and its route left one sign-off hold miss at FF
# (-2.2 ps at a symbol store SRAM's data input).
export ECO_DETOUR_HOLD      ?= 1
export ECO_DETOUR_HOLD_MARGIN_PS ?= 3
# Ahead of that repair, cells on its paths one flavour slower where setup
# keeps twice FINAL_SETUP_MARGIN_PS (1: on), as the final stage does
export ECO_DETOUR_HOLD_FLAVOURS ?= 1
# Routes again, each of the signal nets at the markers that the detour
# route left (0: none)
export ECO_DETOUR_REROUTES  ?= 1
# Sites kept free on each side of every new or changed cell when the
# stage places them (0: none). Pass-14's second pass put up to 31 new
# cells in one 10 by 10 um square of the FFT input's band below the
# notch, abutting, and its route left 40 violations there (shorts,
# spacing and end-of-line rules at the cells' pins)
export ECO_DETOUR_PAD_SITES ?= 1
# Hold is lost from the repair's own figure to the extraction of the
# ECO's new route: about 10 ps in release 1.0 (-3.3 ps after a 5 ps
# margin) and 22 ps in pass-5 (-7.1 ps after 15 ps). A margin of 25 ps
# was tried in pass-6's first ECO: 8,874 endpoints lay under it and hold
# repair inserted 9,039 buffers, so it was stopped and the margin is 15.
export ECO_HOLD_MARGIN_PS   ?= 15
# 1: the ECO's repairs time the nets that they make or change on a
# placement estimate, the others on their extracted wires (flow/eco.tcl);
# without it new nets have no wires in the repairs' timing. Off: on
# pass-8's routed database setup repair stopped with GRT-0703 under it.
export ECO_ESTIMATE_NEW_NETS ?= 0
# Port-fed gate enables whose last logic cell stands farther than this
# from the gate get a copy beside it, in the detour stage (0: off). On
# pass-6's tree database with the same repair, the skid entries' cloned
# gates went from -51.9 ps to met with the copies, their enable logic
# having stood 215 um away.
export ECO_LOCAL_ENABLES_UM ?= 60
# Buffers and inverters of low drive whose net spans more than their reach
# take a stronger cell (flow/long_nets.tcl), on the routed wires and again
# after the repairs. Pass-6's ECO left a BUFx2 driving the cloned skid
# gates' scan enables 141 um away (627 ps at SS).
export ECO_LONG_NET_DRIVERS ?= 1
# Slew repair on global-route and routed parasitics aims this share under
# the limit. Pass-5's ECO repaired 122 slew misses on the routed
# parasitics and 79 on the test nets, and after its route the sign-off
# still found 97 pins over 320 ps, up to 566 ps outside the scan enables.
export REPAIR_SLEW_MARGIN_PCT ?= 15
# Pass-2's hold ECO stopped with DRT-1231 on a scan enable pin that it
# had not touched. The ECO now routes every net again.
export ECO_REPAIR_HOLD      ?= 0
# Slew repair on the routed parasitics, the scan and test enables with
# their case analysis lifted (review DR-29)
export ECO_REPAIR_DESIGN    ?= 0
# Setup repair on the routed parasitics, ahead of hold repair. Off since
# pass-1, whose misses were gate enables that needed an RTL change; on
# since release 1.0, whose 32 misses at SS (-31.5 ps, 0.34 ns in all)
# lay on data paths that upsizing and rebuffering can reach.
# All three are off since pass-12: pass-11's ECO (repairs and a full
# route) was rejected by its guard, setup at SS -159.1 ps after its
# route against -100.5 ps before, and the routed database went on; the
# detour stage repairs hold, slew and the port registers' clock on the
# routed database, and pass-11 run 3's sign-off met setup and hold from it.
# With nothing to repair the ECO keeps the routed database.
export ECO_REPAIR_SETUP     ?= 0
# Repairs made on global-route parasitics (design, setup, hold). Pass-3
# left setup and hold to the ECO, whose detailed route stopped (DRT-1231),
# and its sign-off had 88 setup and 21 hold endpoints over at SS, few
# enough to repair here.
export GRT_REPAIR           ?= design setup hold
# Gates, leaves and aclk's branch balanced again on the first global
# route's parasitics
export CLOCK_REFINE         ?= 1
# SLVT cells with setup slack go to LVT on the ECO's extracted wires at the
# final stage (flow/leakage.tcl): every SLVT cell outside the clock trees
# with at least LEAKAGE_FIRST_PS of slack at SS, then back to SLVT each one
# whose worst path keeps less than LEAKAGE_MARGIN_PS. Pass-6's SLVT logic
# drew 0.456 of the 0.48 mW leakage in the idle window.
export LEAKAGE_RECOVERY     ?= 1
export LEAKAGE_FIRST_PS     ?= 40
export LEAKAGE_MARGIN_PS    ?= 20
# The same from LVT to RVT after the last misses are met, and the flavour
# step again (flow/finish.tcl). Pass-8's LVT cells leaked 0.092 mW.
export LEAKAGE_RECOVERY_LVT ?= 1
# Then the last setup and hold misses on the same wires, by flavour alone
# (flow/final_timing.tcl): cells on paths under FINAL_SETUP_MARGIN_PS at SS
# one flavour faster, cells on hold misses one flavour slower where setup
# keeps its margin, none left under FINAL_HOLD_MARGIN_PS of hold slack.
export FINAL_FLAVOUR_TIMING ?= 1
export FINAL_SETUP_MARGIN_PS ?= 15
export FINAL_HOLD_MARGIN_PS ?= 5

# ------------------------------------------------------------------
# Layout views for the GDS
# ------------------------------------------------------------------
VT_TAGS  := $(subst VT,,$(VT_LIST))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS  := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
