#!/usr/bin/env python3
# The flow's KLayout deck as a flat, single-threaded DRC script for one window of a die.
# Usage: python3 drc_deck.py DECK.lydrc OUT.drc
#
# The deck's own deep mode on the whole full-size router passed 9 GB in its latch-up rule
# (ACTIVE.LUP.1), so the die is checked window by window instead, as sign-off's DRC check does.
import re
import sys
import xml.etree.ElementTree as ElementTree

deck, out = sys.argv[1], sys.argv[2]
text = ElementTree.parse(deck).findtext("text")
settings = r"(?m)^(deep|threads\(.*\)|tiles\(.*\)|tile_borders\(.*\)|verbose\(.*\))$"
if not text or len(re.findall(settings, text)) != 5:
    sys.exit(f"drc_deck: {deck} does not set deep mode, threads, tiles, tile borders and verbosity where expected")
open(out, "w").write(re.sub(settings, "", text) + '\nputs "DECK FINISHED"\n')
