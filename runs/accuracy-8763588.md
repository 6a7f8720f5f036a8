# Model accuracy on the full-length scenes

Run: `make -f scenes/scenes.mk scenes-accuracy` at commit 8763588 (model as of d123cd9). Five scenes of 1280x800 and 60 frames each, made by scenes/scenegen from tests/cases/*.scene, with noise of sigma 2 and a brightness step in the brightness scene. The model runs with its reset configuration (TEXTURE_THRESHOLD 160, temporal seeds on). A vector counts when its pixel is textured (confidence 2 or more) and has truth. It is a hit when it lies within one pixel (Euclidean) of the truth.

| Sequence | Textured with truth | Within 1 px | Misses | Fraction |
|---|---|---|---|---|
| brightness | 50,183,517 | 49,783,630 | 399,887 | 99.203% |
| objects | 46,792,000 | 46,370,923 | 421,077 | 99.100% |
| rotate | 47,624,526 | 47,392,871 | 231,655 | 99.514% |
| translate | 47,700,716 | 47,471,746 | 228,970 | 99.520% |
| zoom | 42,383,168 | 42,268,910 | 114,258 | 99.730% |
| overall | 234,683,927 | 233,288,080 | 1,395,847 | 99.405% |

The requirement is 90%, so it is met on every sequence.

## Misses

```
misses by zone:  border 193,117 (1.11% of 17,327,606)  boundary 421,823 (14.43% of 2,922,683)  interior 780,907 (0.36% of 214,433,638)
misses by error (pels):  1-1.5: 222,865  1.5-2: 60,772  2-3: 98,248  3-5: 200,478  5-10: 269,627  10-20: 316,052  >20: 227,805
```

- Object boundaries miss at 14%, because the 3x3 block of descriptors straddles two motions and occluded pixels have no true match.
- The image border misses at about 1%, where the per-pixel bounds cut the search range and the clamped descriptors repeat edge pixels.
- The worst misses are errors of 40 to 50 px, where the winner sits at the opposite end of the range from the truth. In the brightness scene they cluster around frame 30, the frame of the step, which has 19,007 misses against a typical 3,000 to 10,000. We have not looked further into that frame.
- Most misses carry confidence 6, so the confidence code does not separate them well from hits. The code is the specification's and was not tuned here.

The whole report, with the per-frame counts, an 80x80-tile map and the 20 worst misses of each sequence, is written to build/scenes/full/accuracy.txt and is not committed. The run took 139 s for the five sequences in parallel, after 2.2 minutes of scene generation.
