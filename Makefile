# Falun-MXU: RTL, models, bench, flow and sign-off of falun_mxu and mxu_tile

SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(wildcard mk/*.mk)

help:
	@echo "targets: model sim platform tile-place top-place vt-count floorplan-check signoff ci"
.PHONY: help
