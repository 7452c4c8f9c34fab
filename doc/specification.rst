Rule-option verification engine
===============================

Rule semantics
--------------

This section is normative for the compiler, the verifier and the model.

Rule text
~~~~~~~~~

A rule file holds one rule per line. Blank lines and lines starting with
``#`` are ignored. ``var NAME value`` defines an address variable and
``portvar NAME value`` a port variable; ``HOME_NET`` defaults to
``10.0.0.0/8`` and ``EXTERNAL_NET`` to ``!$HOME_NET``. A rule is

.. code-block:: text

   <action> <proto> <src> <sport> -> <dst> <dport> (<option>; ...)

================  ===========================================================
Element           Supported values
================  ===========================================================
action            ``alert``, ``drop``
proto             ``tcp``, ``udp``, ``ip`` (TCP or UDP)
address           ``any``, ``a.b.c.d``, ``a.b.c.d/n``, ``$VAR``, each with an
                  optional leading ``!``
port              ``any``, ``n``, ``n:m``, ``n:``, ``:m``, ``$VAR``, each with
                  an optional leading ``!``
direction         ``->`` only
================  ===========================================================

Supported options are ``content`` with ``|hex|`` escapes, ``nocase``,
``offset``, ``depth``, ``distance``, ``within``, ``fast_pattern`` (without
arguments), ``byte_test``, ``byte_extract``, ``byte_jump``, and the
descriptive options ``msg``, ``sid``, ``rev``, ``classtype``,
``reference``, ``metadata`` and ``priority``, which are ignored apart from
``sid``. Every other option, a negated content, address or port lists,
``<>``, a missing ``sid``, and a value outside the ranges of the program
format (interface manual, Program words) make the compiler reject the rule
by sid with the reason. The model rejects the same rules and never
evaluates them.

Inspection buffer
~~~~~~~~~~~~~~~~~

The inspection buffer of a segment is its prefix (``P`` bytes, 0 to 16)
followed by its payload (``N`` bytes). Positions count from the first
payload byte, so the buffer is ``[-P, N)``. Only in-order TCP segments
have a prefix. The cursor starts at 0 and is the position after the end
of the last match, or where byte_extract or byte_jump left it.

Content
~~~~~~~

A content of length ``L`` may match at position ``p`` when all of
``[p, p+L)`` lies inside its window and the buffer. Case-sensitive content
compares bytes exactly; with ``nocase`` both sides are folded (``A`` to
``Z`` to lower case).

============================  ==============================================
Form                          Window
============================  ==============================================
no offset, depth, distance,   ``[-P, N)``
within
offset ``o``, depth ``d``     ``[o, o+d)``, ``o`` defaulting to 0 and ``d``
                              to the end of the buffer
distance ``x``, within ``w``  ``[max(c+x, -P), c+x+w)``, ``x`` defaulting to
                              0 and ``w`` to the end of the buffer
============================  ==============================================

A content with ``distance`` or ``within`` is relative; ``offset`` and
``depth`` may not be mixed with them. After a match the cursor is
``p + L``.

Byte options
~~~~~~~~~~~~

A byte option reads ``n`` bytes at ``pos = (relative ? cursor : 0) +
offset``. The option fails when any of them lies outside ``[-P, N)``.
Binary reads take 1, 2 or 4 bytes, big-endian unless ``little``. String
reads take 1 to 10 bytes, every one of which must be a digit of the base
(``dec``, ``hex`` with either case, ``oct``), or the option fails; the
value is accumulated modulo 2^32.

==============  ==============================================================
Option          Action
==============  ==============================================================
byte_test       compares the value ``x`` with the operand ``v`` (a constant
                or a variable): ``<``, ``>``, ``=``, ``<=``, ``>=`` as
                unsigned numbers, ``&`` true when ``x & v`` is not zero, ``^``
                true when ``x ^ v`` is not zero; ``!`` negates. The cursor is
                unchanged.
byte_extract    ``v = (x * m) mod 2^32`` with ``m`` a power of two, rounded up
                to a multiple of 2 or 4 with ``align``, stored in one of two
                variables. The cursor becomes ``pos + n``.
byte_jump       ``v = (x * m) mod 2^32``, rounded up to a multiple of 4 with
                ``align``. The new cursor is ``v`` with ``from_beginning``,
                otherwise ``pos + n + v``, plus ``post_offset``. The option
                fails unless ``-P <= cursor <= N``.
==============  ==============================================================

A variable may stand for the offset, depth, distance or within of a later
content, or the operand of a later byte_test. A rule has at most two
variables.

Fast pattern
~~~~~~~~~~~~

The fast pattern is the content marked ``fast_pattern``, otherwise the
longest content, the first of equal lengths. It must be at least four bytes
long. Its fingerprint is its last four bytes, folded. The fast-pattern
content can only match where its match ends at position 0 or later, because
a match that ends inside the prefix was found in the previous segment.

Matching
~~~~~~~~

A rule matches a frame when its protocol and header conditions hold and
some choice of match positions satisfies all its options in order. The
verifier and the model search for that choice depth first: options are
taken in order, a content takes its first possible position, and when an
option fails the search returns to the nearest earlier content and resumes
it at its last position plus one. The rule does not match when the first
content runs out of positions.

Each rule raises at most one alert per frame. Rules are evaluated only
when their fingerprint is among the first 32 distinct fingerprints of the
frame (interface manual, Fast-pattern matcher); a frame with more is
incomplete.

Step cost
~~~~~~~~~

A program may spend at most 4,096 steps; if the complete depth-first
search would cost more, its outcome is incomplete instead of match or no
match.

* byte_test, byte_extract and byte_jump cost one step each.
* A content search that starts at position ``s``, with ``e`` its last
  possible start, costs nothing when ``s > e``. Otherwise it scans blocks of
  16 start positions, ``[s, s+15]``, ``[s+16, s+31]`` and so on, up to
  ``e``. Each block costs one step. Within a block each position whose
  first byte, and second byte when ``L >= 2``, match costs ``ceil(L/16)``
  steps, and the first full match ends the search.
* A resumed search is a new search from the last position plus one.
* The fast-pattern content starts its search at
  ``max(window start, hit_end - L + 1)``, where ``hit_end`` is the end of
  the first occurrence, ending at 0 or later, of its fingerprint in the
  folded buffer.

Verdicts
~~~~~~~~

The inline variant drops a frame when a matched rule has the action
``drop``, or when its flow is blocked. A frame that is incomplete and has
no such match is dropped when ``CONTROL.overload_drop`` is set and
forwarded otherwise. Frames that are not inspected are forwarded when good
and dropped when bad. The sensor exports an alert record for every
matched rule, marked incomplete when the frame is.

When the inline variant drops a TCP frame whose flow has a record (status
HIT or NEW), it blocks the record, and until a SYN restarts the record
every later payload segment of that flow on that port is dropped. Segments
already past their lookup are caught by a per-port register that holds the
key of the last blocked flow and is checked as each frame is released.
