Antennas at the macro and pad edges (run a1)
============================================

Sign-off's antenna group passes on both levels, but notes that it could not check the nets into the inputs of
``bondpad_70x70``, ``cierzo_afe`` and ``sg13g2_IOPadOut16mA``, whose LEFs carry no ``ANTENNAGATEAREA``. The
router's own antenna check had the same blind spot, and the kit's ``antenna.drc`` counts a protection diode on
a net even where only a higher metal joins it, so such a net could break the rule in the GDS with every check
passing.

Run a1 ran a stricter copy of the kit's deck, in which a diode protects a gate only once the layers checked so
far join them, on release 1.2's GDS (run r7's ``build/cierzo_eco1/final/cierzo.gds``, the chip with fill and
seal ring, top cell ``cierzo_chip``). The copy was made from the kit's deck by the edit that sign-off's notes
on closing give:

.. code-block:: text

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=cierzo.gds -rd topcell=cierzo_chip -rd report=antenna.lyrdb -rd threads=4

It read the whole chip (2.94 million gate poly shapes, 5.6 million Metal1 shapes, 422 diode recognition
shapes) and evaluated every metal and via layer up to TopMetal2, in 40 minutes and 6.8 GB beside run r8.
Its report holds no marker in any category: no gate of the chip, the pads' included, sees a metal to gate
ratio above the kit's limits at any layer.

What this does not cover:

- The AFE has no layout in the GDS, so the deck sees no gate at its inputs. Those nets' ratios are the AFE
  layout's to bring, against the wire that reaches each pin (the integration notes, section "Keep-out and
  routing over the AFE").
- A net driven by the AFE reaches our gates with its driver's diffusion absent from the GDS; the deck judged
  it as unprotected and found no marker, so the merged layout can only be better there.
- The stricter deck is the kit's deck with the edit above, not a check of this project, and was not run on a
  bad input here.
