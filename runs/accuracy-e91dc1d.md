# Confidence code and the brightness-step frame

Run: `make accuracy` at commit e91dc1d, whose model is that of e3bf9f6. The five full-length scenes are the same files as in runs/accuracy-8763588.md. The "before" figures come from the accuracy tool of commit 24ea799 linked with the model of 93ffeda. Both runs count the same vectors, because the rule change touches only the code of a textured vector, so the accuracy figures are unchanged:

```
overall         234,683,927    233,288,080    1,395,847    99.405%
PASS: overall fraction 0.9941, required 0.90, confidence codes in order
```

The accuracy check now also prints the share within 1 px per code and fails with status 3 when a code is less reliable than a lower one on any sequence. On the old rule it failed:

```
confidence order broken in translate: code 2 99.757% above code 3 23.806%
FAIL: overall fraction 0.9941, required 0.90, but a confidence code is less reliable than a lower one
```

## Confidence code

The old code took the first of: winner on the range limit (2), failed fit (3), c0 >= 96 (4), c0 >= 64 (5), c0 >= 32 (6), otherwise 7. It failed for three reasons:

- On these scenes c0 is below 64 for 99.9% of the vectors, so codes 6 and 7 held 95 to 99.9% of the vectors and 85 to 97% of the misses.
- A winner on the range limit is right whenever the motion reaches the limit. In translate, 2,433,015 such vectors were 99.76% right and sat in the lowest code.
- Codes 3 and 4 held a few thousand vectors and were 0 to 30% right, below code 2 in rotate, translate and zoom.

To find a better measure we traced every level-0 vector of the five scenes (every miss and one hit in eight, with the model of 93ffeda) and looked at the miss rate against each quantity. The trace program was a one-off and is not committed. Pooled over the scenes:

| Quantity | Band | Vectors | Miss rate |
|---|---|---|---|
| c0 | below 32 | 135.3 M | 0.09% |
| | 32 to 47 | 87.5 M | 0.73% |
| | 48 to 63 | 11.6 M | 4.4% |
| | 64 to 95 | 0.28 M | 43% |
| s / c0 | up to 1/4 | 0.51 M | 23% |
| | 1/4 to 1/2 | 2.25 M | 12% |
| | 1/2 to 1 | 21.4 M | 2.6% |
| | 1 to 2 | 86.7 M | 0.46% |
| | 2 to 3 | 53.1 M | 0.09% |
| | above 3 | 70.7 M | 0.011% |

Here s is the smaller second difference of the fit, min(cl + cr - 2 c0, cu + cd - 2 c0), with a missing neighbor taken as c0. Texture says little: the miss rate stays between 0.5 and 0.7% from the threshold up to a texture of 480. As a single figure of merit we used the probability that a random miss ranks below a random hit:

| Measure | brightness | objects | rotate | translate | zoom |
|---|---|---|---|---|---|
| old code | 0.751 | 0.796 | 0.728 | 0.714 | 0.735 |
| c0 (lower is better) | 0.862 | 0.905 | 0.813 | 0.838 | 0.811 |
| s | 0.844 | 0.877 | 0.803 | 0.783 | 0.805 |
| s / c0 | 0.899 | 0.930 | 0.860 | 0.854 | 0.863 |
| new code (s / c0 in six grades) | 0.876 | 0.909 | 0.836 | 0.830 | 0.841 |
| lowest cost outside the winner's 3x3, minus c0 | 0.962 | 0.967 | 0.971 | 0.973 | 0.976 |
| second-lowest cost minus c0 | 0.831 | 0.833 | 0.866 | 0.874 | 0.865 |

The margin to the best candidate outside the winner's 3x3 is the strongest measure, but the tile keeps only the running winner. It would need the 45 costs of a pixel held until its winner is known (360 flip-flops per row context, two contexts), a 3x3 test of every candidate against the winner and a masked minimum, which we estimate at 400 to 900 LUTs and about 750 flip-flops per tile, or 1,600 to 3,600 LUTs and 3,000 flip-flops for the four tiles. That estimate is by count only and nothing of it was built. With the design at 82% of the logic cells we did not add it.

The new rule uses s / c0 in five steps, with no division: the code of a textured vector is 2 plus the number of steps k in 1, 2, 4, 8 and 12 with 4 s > k c0. A range-limit winner is graded like any other vector, and its missing neighbor gives the one-sided difference. In the tile that value is free, because the fit window already clamps a neighbor outside the bounds to the winner and so gives it the cost c0. The second fit stage now also registers min(den_x, den_y) and 3 c0, the third stage registers the five compares in place of c0 and the failed flag, and the result stage picks the highest step. No stage was added.

## Share within 1 px per code

Share of textured level-0 vectors within 1 px, and the number of vectors, per code and sequence.

Before (model of 93ffeda):

| Sequence | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|
| brightness | 0.000% (1,983) | 13.705% (2,977) | 14.286% (7) | 58.875% (106,597) | 98.686% (24,772,256) | 99.897% (25,299,697) |
| objects | 0.000% (2,257) | 11.963% (3,377) | 17.857% (28) | 40.858% (99,797) | 98.308% (19,799,609) | 99.919% (26,886,932) |
| rotate | 75.527% (2,231) | 30.382% (1,389) | 0.000% (4) | 82.310% (36,370) | 99.073% (21,317,022) | 99.901% (26,267,510) |
| translate | 99.757% (2,433,015) | 23.806% (1,235) | 0.000% (1) | 71.809% (27,888) | 99.003% (19,193,682) | 99.912% (26,044,895) |
| zoom | 96.395% (9,571) | 19.381% (614) | 0.000% (3) | 69.949% (7,597) | 99.359% (13,328,356) | 99.911% (29,037,027) |

After (model of e3bf9f6):

| Sequence | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|
| brightness | 66.564% (114,299) | 85.615% (614,986) | 97.043% (5,654,108) | 99.525% (20,034,448) | 99.917% (11,335,519) | 99.989% (12,430,157) |
| objects | 55.519% (99,872) | 77.280% (459,128) | 95.655% (4,109,970) | 99.494% (16,738,147) | 99.928% (10,713,200) | 99.991% (14,671,683) |
| rotate | 78.349% (68,873) | 91.944% (396,521) | 98.075% (4,452,378) | 99.525% (18,153,513) | 99.895% (10,582,890) | 99.987% (13,970,351) |
| translate | 92.175% (190,564) | 94.618% (561,736) | 98.116% (4,453,076) | 99.505% (17,522,155) | 99.894% (10,864,381) | 99.988% (14,108,804) |
| zoom | 80.805% (37,150) | 93.103% (209,495) | 98.618% (2,687,590) | 99.687% (14,311,701) | 99.908% (9,669,225) | 99.988% (15,468,007) |

The share rises with the code on every sequence. Code 7 misses about 1 vector in 10,000 and code 6 about 1 in 1,000. Codes 2 to 4 now hold 51 to 78% of the misses of each sequence, against 0.7 to 3.0% before, and codes 6 and 7 hold 2.1 to 9.5%, against 85 to 97%:

```
misses by confidence:  2: 38,217  3: 88,468  4: 167,207  5: 95,201  6: 9,409  7: 1,385     (brightness, after)
misses by confidence:  2: 1,983  3: 2,569  4: 6  5: 43,838  6: 325,555  7: 25,936          (brightness, before)
```

The margin between codes 2 and 3 is smallest in translate (92.2 against 94.6%), where many right vectors sit on the range limit with a shallow one-sided difference.

## Brightness-step frame

Frame 30 of the brightness scene, the first after the step of x1.15 + 12, has 19,007 misses, but the frames before it are already high (25: 12,954, 27: 13,784, 29: 17,004). We made the same scene without its `brightness_step` line and ran the same accuracy tool on it. Frames 1 to 29 are identical, and frame 30 then has 19,309 misses, so the step does not cause the excess.

| Frame 30 | With the step | Without |
|---|---|---|
| Textured vectors with truth | 867,601 | 808,892 |
| Misses | 19,007 | 19,309 |
| Whole sequence, share within 1 px | 99.203% | 99.176% |

The excess belongs to the card layer, which reaches its peak velocity at time 0.5 of the scene (truth about 17.5 by 5.75 px per frame). The card's own vectors miss at 7,681 of 55,463 in frame 29, 10,238 of 60,015 in frame 30 and 9,449 in frame 31, against about 1.7% in frame 20. These are search failures. In frame 30 only 583 of the 10,238 card misses had a candidate within 1 px of the truth, and in 9,061 the block cost within 1 px of the truth is below the winner's c0. The failure starts at level 2, where 88.2% (frame 29) and 83.6% (frame 30) of the card pixels lie within 1 px of the scaled truth. With temporal seeds off these become 86.2% and 80.1%, so the temporal seeds carried across the step are not the cause either.

We checked the other candidate causes:

- Clipping. The step saturates the bright parts of the scene. Pixels at 0 or 255 rise from about 1,300 to about 8,300 per frame (0.8%). Misses with a clipped pixel in the 5x5 window rise from 90 in frame 29 to 959 in frame 30, 593 in frame 31 and 40 to 650 in later frames. The census compare of two saturated pixels is a tie and gives bit 0 where the reference frame still had an order, so these windows lose part of their descriptor. The texture is destroyed in the scene, and no census rule can restore it.
- Texture threshold. The gain raises every texture by 15%, so 58,709 more vectors of frame 30 pass TEXTURE_THRESHOLD. Their misses are about as frequent as the others (2.2% below a texture of 184 in frame 30 against 2.3% in frame 29).
- Pyramid rounding and census ties. The pyramid average is monotone, and the generator applies the step before the noise and the rounding, so away from clipped pixels the step changes no census order beyond what the noise of every frame does.

The card's misses are a limit of the seeds for a fast object, not of the step, and the clipping is in the scene. Neither is fixed here. Both are listed under known issue 14 of the README. The clip, card and level-2 counts come from one-off trace programs that are not committed, and the scene without the step was made from a copy of tests/cases/brightness.scene that is not committed either.

## Tile and tests

The tile alone was run out of context with `synth/ooc/search_tile.sh 2 full`. It routes at 134.63 MHz against 120 with 13,230 logic cells, against 131.7 MHz and 13,091 cells in run 13 of synth/ooc/search_tile.md, so four tiles add about 560 cells. Its worst path is still the group minimum of the running winner, not the fit:

```
Info: Max frequency for clock 'core_clk': 109.02 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'core_clk': 134.63 MHz (PASS at 120.00 MHz)
```

The first line is the estimate after placement and the second the routed result. In the Yosys statistics the tile gains 42 LUT4, 34 CCU2C and 30 flip-flops against the RTL of 93ffeda. The whole design was not synthesized or placed again.

| Test | Result |
|---|---|
| `make model-tests` | 646 checks pass (719 before, the c0 band test was replaced by coverage of a tie at every step) |
| `make tile-tb` | 11 of 11 pass, every result against the model |
| tile testbench with `>=` in place of `>` at the top step | detected, 13 of 13 tests fail |
| model tests with the top step at 13 instead of 12 | 8 checks fail, the codes of 19 pixels in four scenes |
| `make core-tb` | 88 checks pass |
| `make top-tb-ci` | 10 of 10 scenarios pass, 0 known failures |
| `make accuracy` | pass, 99.405%, codes in order |

A first `make top-tb-ci` failed nominal and clock_stop on confidence codes of FLOW_D words (7 against 6 in the expectation, for example). Its expectations had been written by a model binary that the planted-step test of the model rebuilt in the same build folder while the bench was starting. After a clean rebuild of the model and the expectations, all ten scenarios pass.

`make accuracy` did not run under the project Makefile before commit e91dc1d. That Makefile runs recipes under bash -e, so the self-test ended at the expected status 1 of the flipped truth. The recipes now take the status with `||`.
