# expect: no feed point of VSS
# The ground's source list taken out, so that the solver would fall back
# to sources of its own choosing
/^sources\.VSS = \[/,/^\]/d
