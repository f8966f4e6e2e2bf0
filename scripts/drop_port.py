#!/usr/bin/env python3
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", text[:header_end]).rstrip().rstrip(",")
body = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text[header_end:],
              count=1, flags=re.M)
open(target, "w").write(header + "\n    " + body)
