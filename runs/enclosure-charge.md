# Charge per um2 of via enclosure metal, measured again on the release 3.0 imgpipe block

The via step charges a second cut for the capacitance of its enclosure metal that lies off the net's wires,
by area and by layer (`ENCLOSURE_CAP_FF_PER_UM2` in `alruba_fin/timing.py`). The figures in the code were
fitted before the all-metal view drew the router's patches, and that fit was never scripted. We measured them
again with the all-metal drawing of `alruba_fin/odb/extract.tcl` as it stands at fae8ee4.

## Method

`flow/measure/enclosure_charge.py` extracts one database with OpenRCX at nominal rules (the kit's
`IHP_rcx_patterns.rules`, capacitance scale 1, cut resistances from the technology LEF). It runs the grounded
view (fill as grounded metal) once, and the all-metal view with the via and patch metal of every layer, of
no layer, and of each layer alone. The extraction script has no option for one layer, so
`flow/measure/enclosure_charge.tcl` sources it unchanged and wraps its drawing step as it is defined. Pieces
on other layers are then neither drawn nor counted in the script's `via metal:` area line. For each layer
the charge is the change in the summed total net capacitance of the SPEF (every `*D_NET`) against the
grounded view, divided by that layer's area from the log line. The wrapper also writes each net's drawn area,
and the script checks that these add up to the log line. As a check over all layers at once it fits the
per-net change of the all-layer run to the per-net areas by least squares.

```
python3 flow/measure/enclosure_charge.py tests/cases/imgpipe-full.toml BUILD/6_final.odb BUILD/full --workers 4
```

The database was a copy of the release 3.0 finished imgpipe block (tool 85715b7), SHA-256
`adac161f22f232eb72b00bc638240ddaaae007d5d3b6c2672ae77e5f7adc38e6`. Only `tech_lef` and the corners'
`rcx_rules` are read from the settings. The eight extractions took 2 min 37 s on four workers, and no
process went above 0.8 GB resident. The run with nothing drawn gave the grounded view's capacitance to the
last digit on all 39,319 nets, so the wrapper itself changes nothing. Each of these nets carries some via
metal off its wires.

```
fill shapes: 124067 (metal)
via metal: 228153 vias, 509150 pieces off the wires, um2 by layer: Metal2 18273.569, Metal3 5579.438, Metal1 3669.780, Metal4 1584.067, Metal5 123.216
patch metal: 56623 patches
```

## Figures

The grounded view holds 232.215 pF of net capacitance. "Charge" is the total change divided by the area.
"Nets with metal" counts only the change on nets that carry metal on that layer. "Fit" is the least-squares
figure from the run with every layer drawn (39,319 nets, R² 0.937).

| Layer | Area (um2) | Change (pF) | Charge (fF/um2) | Nets with metal | Fit | timing.py | Difference |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Metal1 | 3,669.8 | 1.892 | 0.516 | 0.514 | 0.452 | 0.638 | -0.122 (-19%) |
| Metal2 | 18,273.6 | 12.976 | 0.710 | 0.710 | 0.685 | 0.649 | +0.061 (+9%) |
| Metal3 | 5,579.4 | 4.373 | 0.784 | 0.783 | 0.832 | 0.783 | +0.001 (0%) |
| Metal4 | 1,584.1 | 0.796 | 0.503 | 0.494 | 0.669 | 0.449 | +0.054 (+12%) |
| Metal5 | 123.2 | 0.113 | 0.919 | 0.915 | 0.537 | 0.449 (Metal4's) | +0.470 |
| All at once | 29,230.1 | 20.587 | 0.704 | 0.704 | | | |

The single-layer changes add up to 20.151 pF, and drawing every layer at once gives 20.587 pF, 2.2% more.
We take this to be coupling between pieces on different layers, but it was not traced. The constants in the code charge
this block 19.336 pF, which is 4.0% under the sum of the single-layer changes and 6.1% under the all-layer run.
Almost the whole change lands on the nets that carry the metal (98% to 100% per layer), so charging only the
edited net, as the via step does, loses little. The per-net fit agrees with the per-layer charge within 0.05
fF/um2 on Metal2 and Metal3, which hold 82% of the area. On Metal1 and Metal4 it moves charge between layers,
likely because a net's metal on stacked layers grows together, so we keep the direct figures there.

## Conclusion

Metal1, Metal2 and Metal4 should change to the measured charge: Metal1 from 0.638 to 0.516 (-0.122), Metal2
from 0.649 to 0.710 (+0.061) and Metal4 from 0.449 to 0.503 (+0.054) fF/um2. Metal3 stays at 0.783. Metal5 was
measured for the first time at 0.919 fF/um2, from only 123 um2 and 0.11 pF, so it is the least certain figure,
but it is twice Metal4's, which Metal5 borrows today. TopMetal1 and TopMetal2 had no via metal drawn off the
wires in this block and stay unmeasured. The Metal2 comment in the code (10.73 pF on 16,535 um2) becomes
12.98 pF on 18,274 um2.

## Not done

- Only this block was measured. The entropy block and the reduced blocks were not run.
- The constants in `alruba_fin/timing.py` were not changed, and no tool run was made with the new figures.
- The share of patches in each layer's area was not separated from the enclosures, so how much of the change
  comes from drawing the patches and how much from the newer block is not known.
- A trial on a finished reduced imgpipe block (2,944 nets) gave similar figures (Metal2 0.658, Metal3 0.787
  fF/um2). Two bad inputs were seen to fail: an extraction script without the wrapped step stops the run, and
  a SPEF with an unknown capacitance unit is refused.

## Taken into the tool

The constants in `alruba_fin/timing.py` were set to the measured charges (Metal1 0.516, Metal2 0.710, Metal3
0.784, Metal4 0.503, Metal5 0.919 fF/um2; the top metals, which carried none, take Metal4's). The judged runs of
release 4.0 charge second cuts with these figures.
