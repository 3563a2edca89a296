Top, power grid
===============

The first grid had M5 and M6 straps for the band and M8 and M9 straps over the die, with the slices' M6 supply pins taken straight to M8. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 120.2490) - (492.2640, 191.1210) on M6 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (116.9520, 12.9210) - (127.6080, 120.2490) on M6 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west, so neither the band's M6 straps nor the slices' M6 pins cross an M8 strap, and pdngen trimmed the M6 straps that led nowhere. The fix adds M7 straps (0.544 um wide, 10.8 um pitch, about 5% of the M7 tracks) over the whole die. They cross the band's M6 straps and the slices' M6 pins, and M8 lands on them. The grid then built with no warning.
