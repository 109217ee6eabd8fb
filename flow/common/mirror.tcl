# MIRRORING IN A SESSION OF ITS OWN
# optimize_mirroring flips cells about their vertical axis where that
# shortens the nets' bounding boxes. It visits the nets in the order of a
# table keyed by their addresses in memory, and each flip changes the boxes
# that the next candidate is judged on, so where a session has created and
# deleted objects before it (buffering, repair, legalization), that order
# follows the heap, and the heap follows the checkout's folder: release-8's
# top placement, rerun in a folder named as release-8's, repeated it exactly
# ("Mirrored 9969 instances"), and in a folder of another name gave
# "Mirrored 9968 instances", one sequential cell in another orientation, and
# a different design from there on. Run alone on a database just read, the
# step gave the same result in nine sessions in five folders and under three
# environments (see the reproducibility record in runs/). So each stage that
# legalizes writes its database unmirrored, and this session mirrors it in
# place. ODB names the database.
read_db $::env(ODB)
optimize_mirroring
check_placement -verbose
write_db $::env(ODB)
