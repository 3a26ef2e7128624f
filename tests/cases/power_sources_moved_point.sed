# expect: differs
# One feed point moved 1 um north, off the center of its strap
0,/50\.240\]/s//51.240]/
