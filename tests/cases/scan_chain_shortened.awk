# The stitching report with chain 2 one flop shorter than stitched
/^scan: chain 2 / { $6 = $6 - 1; done = 1 }
{ print }
END { if (!done) exit 1 }
