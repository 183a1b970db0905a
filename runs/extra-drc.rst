extra-drc
=========

The sign-off command's DRC of the top runs the kit's main rules only, as a
release does for a level of over 10,000 cells. The kit's extra rules
(``sg13g2_maximal.drc``) were run once on the top's final GDS, outside the
release setting, with ``make -f scripts/checks.mk check-extra-drc`` at 4
threads in deep mode. The GDS came from a clean rebuild of commit
``fc3ea80``, whose layouts gave the same sign-off figures as the release
build of ``57ef7b5``.

Result
------

The run did not finish. After 2 hours and 30 minutes it was still running
on one core at 3.1 GB, with no report written, and it was stopped at the
end of the working session. The check therefore stands as failed, not as
passed, and the extra rules remain unchecked on the block.

An earlier run of the whole deck, main and extra rules together, on the
GDS of the previous outline, was stopped after 2 hours and 20 minutes. Its finished
tables had one class of markers, ``metal1_pin_Offgrid``, and every one of
them lies inside the kit's SRAM cells (``RM_IHPSG13_1P_BLDRV``,
``RSC_IHPSG13_CBUFX8`` and ``RSC_IHPSG13_WLDRVX4``), whose Metal1 pin
shapes stand off the 5 nm grid. No marker lay in a cell or wire of the
design.

Not checked
-----------

The extra rules on the final GDS, metal density, and the stricter antenna
deck. Chip integration runs its own DRC on the assembled chip (integration
notes, section 10).
