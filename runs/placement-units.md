# Placement by unit

`flow/placement_png.py` now colours the placement picture by unit. It reads the placed design that
nextpnr writes (`--write`, which `make pnr` now asks for) and takes each cell's unit from its
instance path, so every logic tile gets the colour of the unit that owns most of its cells, and
every used block RAM and multiplier the colour of its own unit. Block RAM and multiplier sites are
framed, so their rows stand out against the logic.

`runs/placement-units-seed1.png` is seed 1 of commit 99f28a9 with the new scripts, from
`make pnr SEED=1`. A placement-only run with the same settings (`--no-route`) gave the same picture
byte for byte. The four engines fill the upper two thirds of the device in bands that each cross
two or three of the seven block RAM and multiplier rows, engine 2 taking the lower right. The
template builders sit between the engines near the top, the pyramid builders at the lower left,
the pyramid store below the centre, and the SDRAM controller in the lower right corner next to the
SDRAM pins. Capture sits at the left, where the camera pins are.

```
placement.png: 1288x728, 89383 logic cells in 9813 tiles, 227 block RAMs and multipliers, 13 units in the legend
crossings: 23 synchronizers, 25 reset synchronizers and 6 FIFOs listed, netlist checked
crossings: 101 routed crossing nets
crossings: 0 problems
```

The same run is the first place and route with the bridge's transmit buffer reset. It met every
clock, with the machine shared: core 64.63 MHz, sdram 118.64 MHz, usb 144.05 MHz, pix0 174.03 MHz
and pix1 179.15 MHz, 125 block RAMs and 102 multipliers. The worst synchronizer input is routed in
1.74 ns. The run was started with the old recipe, so its last steps (picture, crossing check and
clock table) were run by hand with the new one, and no other seed was run.
