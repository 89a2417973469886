# Large fill squares

# Put the 5 x 5 um squares in first, so that the stage's own fill only
# takes the room that they leave. Their rules stand beside the stage's.
density_fill -rules [file join [file dirname $::env(FILL_CONFIG)] fill_large.json]
