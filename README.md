# Anemone-PMI

Anemone-PMI is the 5G NR Type I PMI and rank search engine of a handset
modem. It takes the CSI-RS channel estimates of 32 ports (an 8x2
dual-polarized array) and 4 receive antennas for up to 18 subbands,
projects them onto the 256-beam oversampled DFT grid, tracks the
wideband beam power of four CSI-RS resources across reports, and
searches the codebook around the two best beams for RI, i1, per-subband
i2 and CQI by MMSE capacity. It is one flat level, `anemone_pmi`, on
ASAP7 at 860.16 MHz with ten SRAM macros.

STATUS_PLACEHOLDER
