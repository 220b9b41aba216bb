# Rewrites a GDS with zero time stamps, so that the same layout always gives the same file
# Run as: klayout -zz -rd in_file=IN -rd out_file=OUT -r flow/lib/gds_untimed.py
import os
import sys

import pya


def fail(message):
    # SystemExit leaves klayout -zz with status 0
    print(message)
    sys.exit(1)


layout = pya.Layout()
layout.read(in_file)
if layout.cells() == 0:
    fail("no cell in %s" % in_file)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
if not os.path.getsize(out_file):
    fail("empty GDS %s" % out_file)
print("wrote %s without time stamps, %d cells" % (out_file, layout.cells()))
