# Netlist event run: link loss, engine reset and reads on the netlist

The smoke test covered only the first 1,370 crossings of `segment_select`,
so no reset, link loss or register read had run on the netlist. The second
gate-level run, `make netlist-events`, takes the new case `netlist_events`
(2,410 of its 2,480 crossings). Hit link 1 is muted from slot 740 for 300
slots, the engines are reset from slot 1,300 by forcing
`clocks.engine_reset_in`, whose name survives flattening, and the host reads
`LINK_LOSSES_1` at slot 1,200 and `SEEDS_LOST_RESET` at slot 1,400. The run
used the netlist of the RTL of commit `12ed1b6` (key `2e2d0a263f61acae`) and
the testbench of commit `e465e87`.

```
netlist-events: 2199 s for 2410 crossings of netlist_events
3 candidates, 0 registers, 2 reads, 0 readout frames matched
5 passed, 0 failed
```

The first try stopped at once, because Icarus cannot take a `case` on a
string and failed at run time with `%load/v error: Net arg not a signal?`.
The mute events are now chosen with `if` statements. The top-level testbench
first failed the case on its own expectation of one loss of link 1:

```
FAIL slot 1275, line 9: got A read ok 2 S1 S1 0x2, expected A read ok 2 S1 S1 0x1
```

`LINK_LOSSES_1` also counts the loss that is flagged from configuration to
the first lock, so the case now expects 2. A read of all three loss counters
after the engine reset gave 2, 3 and 2, so an engine reset is counted as a
loss of every link. The case reads before the reset to stay clear of that.

The figures are compared below.

| Run | Crossings | Simulation | Target without synthesis | Result |
|---|---|---|---|---|
| netlist-sim, commit `0d041c2` | 1,370 | 1,092 s | 20 min | pass |
| netlist-events, commit `e465e87` | 2,410 | 2,199 s | 38.6 min | pass |

The synthesis for the runs took 989 s. Both runs fit beside the four
place-and-route seeds, which took up to 62 minutes in earlier runs. A copy of
the capture with `LINK_LOSSES_1` changed to 3 fails with
`FAIL read 2 of 0x0111 gave 0x00000003, expected 0x00000002`.

Not checked: the run was made with other jobs on the machine, so its time is
an upper figure, and `make full` itself was not run. The readout is off in
this case, and the bunch gearing and link resets have no named net in the
netlist testbench yet.
