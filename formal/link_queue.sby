# The link queue's one-step lookup against the oldest-to-newest walk that it
# replaced, with its match and live registers, and the stored parity of its
# live entries (design review DR-27).
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 3
cover: mode cover
cover: depth 12

# z3, since yices did not finish the base case of the match registers in
# 30 minutes
[engines]
smtbmc z3

[script]
read_slang top_link_queue.sv link_queue_props.sv --top top_link_queue
prep -top top_link_queue

[files]
../rtl/top_link_queue.sv
link_queue_props.sv
