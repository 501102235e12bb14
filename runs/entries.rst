Pool size
=========

The plan sizes the block at about 80,000 placed instances and lets the pool hold
96 to 384 entries. The entry state grows with every entry (count, flags and
their share of the broadcast), so ENTRIES sets the size. We ran the whole flow up
to detailed placement at five sizes and counted the placed instances (taps, scan
flops and repair buffers included, fill excluded).

Result
------

=======  ==============  ==========  =================  ==========  ======  =====
ENTRIES  synthesized     registers   placed instances   WNS placed  TNS     SLVT
         cells                                          (ps)                placed
=======  ==============  ==========  =================  ==========  ======  =====
192      67,330          10,664      79,427             +30.6       0       6.9%
194      68,565          10,742      80,847             +35.3       0
196      68,877          10,788      80,761             +33.1       0
224      75,097          11,482      89,517             +30.3       0       6.5%
256      81,514          12,300      96,897             +29.8       0       8.6%
=======  ==============  ==========  =================  ==========  ======  =====

Every size holds 30 macros: 28 fakeregfile_128x64 in the pools (a bank of
96 to 128 rows fits one macro) and the two fakeregfile_64x64 checkpoints. Each
entry costs about 290 placed instances. Between 194 and 196 the count moves by
less than the run-to-run spread of repair, so the sizes just above 192 do not
rank against each other.

Choice
------

ENTRIES = 192 comes nearest, 573 instances under the estimate, where 194 and 196
lie 760 to 850 over. It is also a multiple of 64, so the free list and the
decoders have no partial groups. The RTL default is 192.

At 192 the synthesized cells take 8,933 um2 and the macros 8,333 um2, which gives
a core of 392.5 x 78.6 um at 56%, with a west region of 178.4 um and a port
region of 214.1 um.

The timing at placement hardly depends on the size: the count registers stay the
worst endpoints at every size, with about 30 ps to spare.
